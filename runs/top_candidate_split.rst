Top placement after the candidate split
=======================================

The RTL of commit f27b92b (the candidate split and the registered FIFO heads,
see the first placement's record) was placed with ``make top-place`` on the
same flow. Figures from the placement report of that run:

.. list-table::
   :header-rows: 1

   * - Path group
     - Before (ps)
     - After (ps)
   * - slice hit ports to the candidate register
     - -190.2
     - +36.9
   * - ``rec_ready`` to the record output register
     - -89.8
     - +7.1
   * - ``in_valid`` to the beat counters
     - -35.4
     - +58.3
   * - whole design, WNS / TNS
     - -190.2 / -30,982
     - +7.1 / 0

The "before" column is the RTL of commit 296c3f0 on the same slice views,
which read -190.2 ps there against -182.7 ps on the older views of the first
placement. The top then holds 31,634 cells of its own (7,414 flops, 9,151
buffers) and 6,640 taps, with 15.9% SLVT. The floorplan check passed and the
early sign-off run passed lock, placement, constrained, exceptions and sdc.

The margins are thin: ``rec_ready`` has 7 ps, the FOLDED counter 7.4 ps
and the engine's backward limit 9.3 ps, and about 65 to 100 ps of the
``rec_ready`` path is buffering from the pin.
