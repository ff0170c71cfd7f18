# ============================================================================
# final.def          Top with a hold buffer that no stage placed
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN caliban_dsk ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - hold40708 BUFx4_ASAP7_75t_L + PLACED ( 100000 100000 ) N ;
    - hold999999 BUFx4_ASAP7_75t_L + PLACED ( 100540 100000 ) N ;
END COMPONENTS
END DESIGN
