Slice first placement
=====================

``make slice-place`` took the slice from synthesis through the floorplan,
the power grid, the scan swap, global placement, stitching into 8 chains,
repair and detailed placement in under a minute with 8 threads. Timing is at
SS with scan flops and clock gates in, 5% derates on cells and nets, 10% on
the SRAMs and the specification's uncertainty, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Utilization
   * - global placement
     - -101.6
     - -1,411.6
     - 54.1%
   * - after repair
     - -3.5
     - -10.9
     - 54.2%
   * - detailed placement
     - +26.6
     - 0
     - 54.2%

Legalization alone had moved WNS from +16.9 to -75.9 ps in an earlier try,
so the flow repairs setup again after it.

The worst paths were the fingerprint loop (+26.6 ps, clock to QN 86 ps, a
shared XOR with fanout 15 and 21, about eight XOR and AO levels), the hit
select (+34.4 ps) and the SRAM read into the tag compare (+39.8 ps).

The first placement of the top then showed the slice's hit outputs 350 ps
after the clock, because the hit port register sat in the band. The hit
ports' output budget was raised from 250 to 400 ps, so that the top can pick
the lowest lane ahead of its candidate register, and the slice was placed
again (commit 296c3f0): WNS +14.5 ps, TNS 0, 41,548 cells and 7,564 taps,
utilization 54.2%, no SLVT cells.

Not run yet: clock tree, hold repair, routing.
