Antennas at the block edge
==========================

The chip cannot check its nets into and out of the block unless the block's
LEF gives the antenna figures of its pins, and the kit's antenna deck, as the
sign-off command runs it, passes a net that has a diode anywhere on it, also
one that only a higher metal joins to its gate.

Figures on the LEF's pins
-------------------------

The router's abstract writer already puts ``ANTENNADIFFAREA``,
``ANTENNAGATEAREA`` (after ``ANTENNAMODEL OXIDE1``) and the partial metal
figures on every signal pin. ``scripts/lef_antenna.py`` runs in ``make views``
and recomputes the gate and diffusion areas from the final DEF and the cell
LEF: the diode beside each input (``sg13g2_antennanp``), the gates that each
input net reaches and the drain of the buffer behind each output. It fails on
a figure that disagrees and adds one that is missing, and the LEF header says
that the file was checked and completed by it. On this layout::

    Antenna: 364 signal pins, 574 figures agree with the abstract, 0 added
    Antenna: largest gate areas (um2): core_clk 1.4508, fabric_clk 1.4508, fabric_rst_n 0.9386,
             merger_read 0.7254, ahb_haddr[2] 0.3146
    Antenna: diffusion areas (um2): 2.0154 on 237 inputs, 0.7086 on 127 outputs

The 27 inputs that the specification leaves unread carry only their diode.
For example, ``merger_read``::

    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal3 ;

With the figures stripped from an abstract, the generator added all 574, and
it failed on a cell LEF without the diode's figure and on an abstract figure
that disagreed with the nets. The integration notes give the figures and how
to use them. The same work found that the released abstract blocked TopMetal1
over the whole block and left Metal1 to Metal5 partly open (0.58 mm2 on
Metal3), against the notes. The abstract now closes Metal1 to Metal5 and holds
only the 53 supply straps on TopMetal1, and ``make check-views`` fails the old
one::

    FAIL Metal1 is open over 104512.6 um2 of the block, the largest gap is (10.08, 1246.46, 795.06, 1260.0)
    FAIL Metal3 is open over 583539.8 um2 of the block ...

The stricter deck
-----------------

``make antenna-strict`` writes a copy of the kit's ``antenna.drc`` at run
time, in which a diode counts only where it is larger than 0.16 um2 and every
other net is judged by the ratio without a diode, runs it on the final GDS in
KLayout, and counts the markers with ``scripts/count_markers.py``, which fails
on any marker. The count was seen to fail on a report with one marker added.

The result on the release GDS is in the release record. Nothing was found, so
nothing was repaired. The run takes about ten minutes on one core.
