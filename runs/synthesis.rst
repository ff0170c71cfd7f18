..
   ==========================================================================
   synthesis.rst       Cell counts of the RTL synthesis
   ==========================================================================

================
Synthesis counts
================

Both levels are synthesized from the RTL at full size, on the slow-corner
Liberty (LVT logic and flops, RVT clock gates as the wrapper names them),
with registers kept under their RTL names and polarity. The commands are
``make build/deskew_lane/synth.v`` and ``make build/caliban_dsk/synth.v``.

1. Partition
============

Table 1 gives the partition's first synthesis against the plan's estimate.

.. table:: Table 1. deskew_lane synthesis

   ===============================  ========  ===========
   figure                           estimate  measured
   ===============================  ========  ===========
   cells                            30,000    5,695
   registers (DFFHQNx1, x2)                   2,585
   inverters on register outputs              1,887
   clock gates (ICGx1, RVT)                   14
   SRAM macros                      4         4
   standard-cell area                         994.8 um2
   area with scan flops                       1,183.3 um2
   slack by the synthesis estimate            +10 ps
   ===============================  ========  ===========

The kit's plain flop has only an inverting output, so about three registers
in four read through an inverter. The partition holds a fifth of the planned
cells, and its outline follows from the measured area (flow notes, section
1).

2. Top
======

The top is synthesized with ``deskew_lane`` as a black box, from the file
list of ``design.json``. It has not been synthesized yet: the pointer engine,
the settings writer and the commit control that the file list names are not
in the RTL, so no top figure stands here. The estimate of the top's own logic
remains 37,000 cells.
