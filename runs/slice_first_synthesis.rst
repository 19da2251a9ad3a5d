Slice first synthesis and the choice of LANES
=============================================

The first synthesis of the whole slice at L = 16, at SS with LVT and RVT
cells and the macros' views, gave the counts below (first compiling RTL and
the RTL of commit 9301245). The synthesis tool's layout estimate met the
714 ps clock with 0 ps to spare. Its latest path runs from the beat history
into a lane's state register, which is the one-cycle fingerprint loop.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Flops
     - XOR/XNOR
     - Clock gates
     - Macros
   * - first compiling version
     - 41,343
     - 7,003
     - 12,927
     - 73
     - 16
   * - commit 9301245
     - 36,686
     - 7,636
     - 6,300
     - 73
     - 16

The drop from the first version came from keeping each lane's entering term
of four beats back, which gives the leaving term without a second XOR tree.

Estimate of the placed count. Growth from the scan netlist to routing has
been 8 to 24% on ASAP7 blocks, which gives 39,800 to 45,700 cells. The first
placement holds 41,788 (see the placement record). Hold buffers at the SRAM
inputs are few at placement (5 of 2,208 SRAM input pins miss hold at FF with
ideal clocks), and their count after the clock tree is not known yet.

Choice. L sets the lanes of all four slices, and the specification accepts
8 to 16. The slice comes to about 42,000 to 46,000 placed cells at L = 16,
below the planned 65,000, so L = 16, the top of the range, comes nearest.
``LANES`` stays 16 in ``lrm_pkg``.

Not checked: the count at L = 8 was not synthesized.
