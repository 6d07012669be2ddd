Trial netlist and lane count
============================

The first synthesis of the complete RTL, at full size, set the number of solver
lanes, and the first placement on the designed floorplan checked the stage
budget (DR-10). The run used the RTL of commit a234975 and the flow of commit
1d4ff85, with ``make ci-flow`` at 4 threads.

Synthesis at the slow corner gave these figures (``synth_area.rpt``)::

    cells_without_buffers_and_ties 30976
    flops 6278
    cell_area_um2 558170.6
    cell_area_with_scan_flops_um2 649197.2

One lane synthesized alone is about 14,600 cells (0.173 mm2, 838 flops), so
two lanes would give about 45,600 cells. One lane comes nearest the planned
31,000 cells, and ``LANES`` stays at 1. The size check of the sign-off command
reads 30,976 of the 62,000 cells that the limits allow.

Placement on the first-estimate outline (2030 x 1270 um) with scan flops,
clock gates, 5% OCV and the setup uncertainty, and with ideal clocks, gave::

    worst slack max 0.97
    tns max 0.00
    PASS utilization: 51.3% (cells 672351 um2 with 6277 flops as scan flops, SRAMs 646006 um2, core 2570488 um2), target 53.0%

The ten worst paths all run from the cluster SRAM outputs to the registers at
their pins. Placed slack is within the 5% of the period (-0.42 ns) that the
trial asked for, so no RTL stage was recut. Hold was not repaired at this
stage (-0.61 ns at the fast corner before the clock tree, on SRAM inputs).

=========================  ==========  =======
Figure                     Trial       Target
=========================  ==========  =======
Cells, no buffers or ties  30,976      31,000
Placed WNS, slow           +0.97 ns    > -0.42
Utilization after scan     51.3%       53%
=========================  ==========  =======
