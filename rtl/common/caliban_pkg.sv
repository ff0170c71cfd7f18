// ============================================================================
// caliban_pkg.sv          Shared sizes, codes and settings layout
// ============================================================================

package caliban_pkg;

  // Sizes
  localparam int MAX_MEMBERS     = 8;
  localparam int WORD_BITS       = 256;
  localparam int STORE_WORDS     = 512;
  localparam int STORE_ROWS      = 256;
  localparam int POINTER_BITS    = 9;
  localparam int MFN_BITS        = 8;

  // Pipeline depths
  localparam int TRANSPORT_STAGES = 2;
  localparam int CAPTURE_TO_STAGING = 6;   // D
  localparam int STATUS_DEPTH     = 3;     // S
  localparam int COMMAND_DEPTH    = 3;     // B
  localparam int MAP_DELAY        = COMMAND_DEPTH + 1 + TRANSPORT_STAGES;
  localparam int CORE_RESET_DEPTH = 6;
  localparam int CFG_RESET_DEPTH  = 3;

  // Pointer engine limits
  localparam int PRIME_DELAY     = 6;
  localparam int DROP_LIMIT      = 496;
  localparam int RELEASE_LIMIT   = 448;
  localparam int SWITCH_GUARD    = 32;
  localparam int ADMIT_MARKERS   = 4;

  // Marker lock
  localparam int LOCK_MARKERS    = 3;
  localparam int LOSS_MARKERS    = 3;

  // Partition commands
  localparam logic [1:0] COMMAND_NONE    = 2'd0;
  localparam logic [1:0] COMMAND_RELEASE = 2'd1;
  localparam logic [1:0] COMMAND_STOP    = 2'd2;
  localparam logic [1:0] COMMAND_SWITCH  = 2'd3;

  // Partition settings registers
  localparam logic [2:0] LANE_ENABLE            = 3'd0;
  localparam logic [2:0] LANE_GROUP_ID          = 3'd1;
  localparam logic [2:0] LANE_INSTANCE_ID       = 3'd2;
  localparam logic [2:0] LANE_FRAME_WORDS       = 3'd3;
  localparam logic [2:0] LANE_MULTIFRAME_FRAMES = 3'd4;
  localparam logic [2:0] LANE_NEXT_GROUP_ID     = 3'd5;
  localparam logic [2:0] LANE_NEXT_INSTANCE_ID  = 3'd6;

  // Settings writer jobs
  localparam logic [1:0] JOB_FULL    = 2'd0;
  localparam logic [1:0] JOB_ADMIT   = 2'd1;
  localparam logic [1:0] JOB_NEXT    = 2'd2;
  localparam logic [1:0] JOB_DISABLE = 2'd3;

  // Group states
  localparam logic [1:0] GROUP_IDLE    = 2'd0;
  localparam logic [1:0] GROUP_RUNNING = 2'd1;
  localparam logic [1:0] GROUP_DROP    = 2'd2;

  // Commit results
  localparam logic [2:0] RESULT_NONE          = 3'd0;
  localparam logic [2:0] RESULT_APPLIED       = 3'd1;
  localparam logic [2:0] RESULT_INVALID       = 3'd2;
  localparam logic [2:0] RESULT_CANCELLED     = 3'd3;
  localparam logic [2:0] RESULT_ADMIT_TIMEOUT = 3'd4;
  localparam logic [2:0] RESULT_REFUSED       = 3'd5;

  // Ring packets
  localparam logic [7:0]  NODE_ADDRESS      = 8'h2C;
  localparam logic [3:0]  RING_READ         = 4'd1;
  localparam logic [3:0]  RING_WRITE        = 4'd2;
  localparam logic [3:0]  RING_READ_ANSWER  = 4'd9;
  localparam logic [3:0]  RING_WRITE_ANSWER = 4'd10;
  localparam logic [3:0]  STATUS_OK         = 4'd0;
  localparam logic [3:0]  STATUS_UNMAPPED   = 4'd1;
  localparam logic [3:0]  STATUS_BUSY       = 4'd2;
  localparam logic [3:0]  STATUS_NOT_READY  = 4'd3;
  localparam logic [3:0]  STATUS_READ_ONLY  = 4'd4;
  localparam int          RING_DELAY        = 3;

  // Register map
  localparam logic [15:0] REG_BLOCK_ID          = 16'h0000;
  localparam logic [15:0] REG_BLOCK_STATUS      = 16'h0001;
  localparam logic [15:0] REG_GROUP_ID          = 16'h0010;
  localparam logic [15:0] REG_MEMBER_ENABLE     = 16'h0011;
  localparam logic [15:0] REG_FRAME_WORDS       = 16'h0012;
  localparam logic [15:0] REG_MULTIFRAME_FRAMES = 16'h0013;
  localparam logic [15:0] REG_MEMBER_CONFIG     = 16'h0020;
  localparam logic [15:0] REG_COMMIT            = 16'h0030;
  localparam logic [15:0] REG_COMMIT_STATUS     = 16'h0031;
  localparam logic [15:0] REG_GROUP_STATE       = 16'h0040;
  localparam logic [15:0] REG_DROP_COUNT        = 16'h0041;
  localparam logic [15:0] REG_ID_ERROR_COUNT    = 16'h0042;
  localparam logic [15:0] REG_LOCK_LOSS_COUNT   = 16'h0043;
  localparam logic [15:0] REG_FRAME_ERROR_COUNT = 16'h0044;
  localparam logic [15:0] REG_SLICE_ENABLE      = 16'h0045;
  localparam logic [15:0] REG_POSITION_MAP      = 16'h0046;
  localparam logic [31:0] BLOCK_ID_VALUE        = 32'h4453_4B01;

  // Reset values of the settings bank
  localparam logic [11:0] FRAME_WORDS_RESET       = 12'd2570;
  localparam logic [4:0]  MULTIFRAME_FRAMES_RESET = 5'd8;

  // Settings bank as the core copies it
  typedef struct packed {
    logic [MAX_MEMBERS-1:0][2:0] position;
    logic [MAX_MEMBERS-1:0][7:0] instance_id;
    logic [4:0]                  multiframe_frames;
    logic [11:0]                 frame_words;
    logic [MAX_MEMBERS-1:0]      member_enable;
    logic [15:0]                 group_id;
  } settings_t;

  // Core status as the mirror copies it
  typedef struct packed {
    logic [23:0] position_map;
    logic [15:0] slice_enable;
    logic [31:0] frame_error_count;
    logic [31:0] lock_loss_count;
    logic [31:0] id_error_count;
    logic [15:0] drop_count;
    logic [7:0]  lock;
    logic [7:0]  active;
    logic [1:0]  group_state;
  } status_t;

endpackage
