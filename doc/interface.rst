Vertex selector interface
=========================

This page gives every port, word format, register and counter of the
vertex selector, and the outcome wherever two requests meet on one address or
resource. The behaviour behind them is in the specification (see *Vertex
selector specification*). All ports are synchronous to the clock named in the
tables, and every output is driven by a register unless the table says
otherwise.

Ports
-----

Clocks, resets and test (south edge):

=================  ===  =====  ================================================================================
Port               Dir  Width  Description
=================  ===  =====  ================================================================================
``core_clk``       in   1      Core clock, 8.317 ns in ``func``, 40 ns in ``shift``
``core_rst_n``     in   1      Core reset, active low, asserted asynchronously
``fabric_clk``     in   1      Fabric clock (AHB HCLK), 20 ns in ``func``, 40 ns in ``shift``
``fabric_rst_n``   in   1      Fabric reset (AHB HRESETn), active low, released synchronously to ``fabric_clk``
``test_mode``      in   1      1 in every test mode, 0 in ``func``
``scan_en``        in   1      Scan enable, 1 to shift the chains, 0 to capture
``scan_in[7:0]``   in   8      Scan chain inputs, chains 0 to 6 on ``core_clk``, chain 7 on ``fabric_clk``
``scan_out[7:0]``  out  8      Scan chain outputs
=================  ===  =====  ================================================================================

In ``shift`` the tester takes 20 ns of the 40 ns period outside the block on
``scan_in``, ``scan_out`` and ``scan_en``, against ``core_clk`` and
``fabric_clk`` alike for ``scan_en``.

Cluster streams (west edge), one per calorimeter half, ``h`` = 0 or 1, on
``core_clk``:

=======================  ===  =====  ================================================
Port                     Dir  Width  Description
=======================  ===  =====  ================================================
``clusterh_valid``       in   1      A word is offered
``clusterh_ready``       out  1      The block accepts the offered word in this cycle
``clusterh_last``        in   1      The word is the last of its frame on this stream
``clusterh_data[63:0]``  in   64     Cluster word
=======================  ===  =====  ================================================

Track stream (north edge), on ``core_clk``:

====================  ===  =====  ================================================
Port                  Dir  Width  Description
====================  ===  =====  ================================================
``track_valid``       in   1      A word is offered
``track_ready``       out  1      The block accepts the offered word in this cycle
``track_last``        in   1      The word is the last of its frame
``track_tag[7:0]``    in   8      Frame tag of the word
``track_data[31:0]``  in   32     Track word
====================  ===  =====  ================================================

Merger interface (east edge), on ``core_clk``:

==========================  ===  =====  =======================================================
Port                        Dir  Width  Description
==========================  ===  =====  =======================================================
``merger_read``             in   1      Pop one candidate; the result appears two cycles later
``merger_candidate[63:0]``  out  64     Candidate word, held until the next delivered candidate
``merger_candidate_valid``  out  1      High for one cycle for each delivered candidate
``merger_decision[15:0]``   out  16     Decision word, held until the next decision word
``merger_decision_valid``   out  1      High for one cycle for each decision word
==========================  ===  =====  =======================================================

AHB-Lite slave (south edge), on ``fabric_clk``:

====================  ===  =====  =========================================================================
Port                  Dir  Width  Description
====================  ===  =====  =========================================================================
``ahb_hsel``          in   1      HSEL
``ahb_haddr[7:0]``    in   8      HADDR, byte address
``ahb_htrans[1:0]``   in   2      HTRANS; NONSEQ and SEQ start a transfer, IDLE and BUSY do not
``ahb_hwrite``        in   1      HWRITE
``ahb_hsize[2:0]``    in   3      HSIZE; only 2 (word) writes change a register, apply a set or clear a bit
``ahb_hwdata[31:0]``  in   32     HWDATA, in the data phase
``ahb_hready``        in   1      HREADY of the bus
``ahb_hreadyout``     out  1      HREADYOUT, always 1 (no wait states)
``ahb_hrdata[31:0]``  out  32     HRDATA, in the data phase of a read
``ahb_hresp``         out  1      HRESP, always 0 (OKAY)
====================  ===  =====  =========================================================================

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are 1 in the address phase. ``ahb_hrdata`` is 0 outside the data phase of a
read. Bits of ``ahb_haddr`` below bit 2 are ignored.

Word formats
------------

Positions are 2 mm units in 11-bit two's complement, energies 4 MeV units
unsigned, and times are 8-bit counts.

Cluster word (``clusterh_data``):

=====  ==========  ==============================================================================
Bits   Field       Description
=====  ==========  ==============================================================================
10:0   ``x``       Position x, signed
21:11  ``y``       Position y, signed
35:22  ``energy``  Energy, unsigned
43:36  ``time``    Time
51:44  ``tag``     Frame tag
52     ``empty``   1 closes a frame that has no cluster on this stream; the word is not a cluster
63:53  --          0; ignored by the block
=====  ==========  ==============================================================================

Track word (``track_data``, with ``track_tag`` beside it):

=====  =========  ===========================================================
Bits   Field      Description
=====  =========  ===========================================================
10:0   ``x``      Position x at the calorimeter face, signed
21:11  ``y``      Position y at the calorimeter face, signed
29:22  ``time``   Time
30     ``arm``    Spectrometer arm, 0 or 1
31     ``empty``  1 closes a frame that has no track; the word is not a track
=====  =========  ===========================================================

Candidate word (``merger_candidate``):

=====  ===========  =====================================================
Bits   Field        Description
=====  ===========  =====================================================
14:0   ``vertex``   Vertex distance V, unsigned, in units of 100 mm
15     --           0
19:16  ``index_b``  Neutral-list index of the earlier cluster of the pair
23:20  ``index_a``  Neutral-list index of the later cluster of the pair
31:24  ``tag``      Frame tag
61:32  ``q``        Q, unsigned
63:62  --           0
=====  ===========  =====================================================

Decision word (``merger_decision``):

====  ===============  ============================================================
Bits  Field            Description
====  ===============  ============================================================
6:0   ``count``        Candidates of the frame written to the queue
11:7  ``tag``          Low five bits of the frame tag
12    ``overflow``     More than 16 clusters of the frame passed the veto
13    ``lost``         At least one candidate of the frame was dropped (queue full)
14    ``dropped``      The frame was dropped unprocessed (tag mismatch or time-out)
15    ``input_error``  The frame broke a size limit on some stream
====  ===============  ============================================================

A dropped frame's word has ``count`` 0 and only ``dropped`` set among the
flags.

Registers
---------

All registers are 32 bits wide at word addresses. Bits not listed read 0 and
ignore writes. Unmapped addresses read 0 and ignore writes.

======  ==============  =====  ===========  ===================================================================================================
Offset  Name            Type   Reset        Fields
======  ==============  =====  ===========  ===================================================================================================
0x00    ``CONTROL``     W      --           bit 0 ``apply``: writing 1 sends the configuration set; reads 0
0x04    ``STATUS``      R/W1C  0x1          bit 0 ``busy``, bit 1 ``applied``, bit 2 ``apply_error`` (write 1 to clear), bit 3 ``core_waiting``
0x08    ``WINDOW_XY``   R/W    0x0008_0008  bits 10:0 ``window_x`` (W_x), bits 26:16 ``window_y`` (W_y)
0x0C    ``WINDOW_T``    R/W    0x0000_0003  bits 7:0 ``window_t`` (W_t)
0x10    ``Q_MIN``       R/W    0x0000_0000  bits 29:0 Q_min
0x14    ``Q_MAX``       R/W    0x3FFF_FFFF  bits 29:0 Q_max
0x18    ``K_PT``        R/W    0x0004_0000  bits 19:0 K_pt
0x20    ``FRAMES``      R      0            Frames processed
0x24    ``DROPPED``     R      0            Frames dropped
0x28    ``PAIRS``       R      0            Pairs evaluated
0x2C    ``CANDIDATES``  R      0            Candidates written to the queue
0x30    ``LOST``        R      0            Candidates dropped because the queue was full
0x34    ``OVERFLOW``    R      0            Clusters lost to neutral-list overflow
0x38    ``ERRORS``      R      0            Frames with the input-error flag
======  ==============  =====  ===========  ===================================================================================================

``WINDOW_XY`` to ``K_PT`` are the configuration set. The core uses them only
after an apply, as described under *Configuration*.

``STATUS`` bits:

================  ============================================================================
Bit               Meaning
================  ============================================================================
``busy``          A set is on its way to the core or waits there to be applied, also
                  while the last set is sent again after a core reset
``applied``       The last set sent has been applied in the core. An accepted apply
                  clears it, and a resend leaves it unchanged
``apply_error``   An apply was written while ``busy`` was 1 and was ignored
``core_waiting``  The core has no configuration since its last reset (synchronized level)
================  ============================================================================

Counters count in the core domain, wrap at 2^32, and are cleared only by a
core reset. The register values are a copy that is renewed continuously, so a
read returns the counter as it was a few cycles earlier. A fabric reset
clears the copy, which is refilled by the next renewal, within about 20 fabric
cycles. During a core reset the copy keeps its last value.

Where requests meet
-------------------

================================================================  =================================================================================================================================================================
Requests                                                          Outcome
================================================================  =================================================================================================================================================================
Stream write and veto read at one SRAM                            The read goes first; the word waits in the two-word skid buffer and ``ready`` falls while the buffer is not empty. Words of a stream are stored in arrival order.
Merger read and candidate write at a bank                         The read goes first when it is granted; the write waits one cycle in the bank's write buffer.
Merger read of a bank whose buffer is full                        Refused: ``merger_candidate_valid`` stays low two cycles later and nothing is popped.
Merger read with nothing in the SRAMs                             Refused in the same way. A candidate that waits in a write buffer does not count as written.
Two lanes' candidates in one cycle                                Lane 0's candidate takes the lower queue entry.
Candidate with the queue full                                     Dropped, counted in ``LOST`` and flagged in its frame's decision word.
AHB write and apply at a frame start                              The core applies the set held for the transfer; a register written after the apply goes into the next set only.
Apply while ``busy``                                              Ignored; ``apply_error`` is set and the set in flight is not changed.
AHB write, then a read of the same register in the next transfer  The read returns the written value.
AHB counter read and counter increment                            The read returns the last copy; an increment after the copy was taken shows in a later read.
Dropped frame and frame in the lane                               Decision words leave in the order in which frames were started or dropped.
================================================================  =================================================================================================================================================================
