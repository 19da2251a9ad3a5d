Top first placement
===================

The top was placed on views of the placed slice (ideal clock, no insertion
delay) with ``make top-place``: 29,424 of its own cells and 6,640 taps, of
which 8,135 buffers (repeaters on the die-wide buses, the scan enable tree
and ties), 7,030 flops and 16.4% SLVT. Timing at SS with 5% derates and 10%
on the SRAMs: WNS -182.7 ps, TNS -15,213 ps, 297 failing endpoints.

.. list-table::
   :header-rows: 1

   * - Path group
     - Endpoints
     - Worst (ps)
     - Cause
   * - slice hit port to candidate id and the engine's kept hits
     - 202
     - -182.7
     - 350 ps clock to output in the slice, 169 ps of wire, 17 levels of
       candidate logic in one cycle
   * - ``rec_ready`` to the record output register
     - 80
     - -81
     - about 430 ps of FIFO pop and head selection after the 320 ps budget
   * - ``in_valid`` to beat counters
     - few
     - -19
     - the accept term enables about 200 registers across the spine

Fix. The candidate register now takes only the lowest-lane selection and the
position, and the distance, state and fold decision are made from it in the
next cycle, which ends in the record output register, so the latency stays
at 11 edges. The FIFO heads are kept in registers so that ``rec_ready`` only
chooses hold or load, and only the input register uses the accept term. The
slice's hit ports leave by 400 ps (see the slice's placement record).

High synthesis effort gained about 20 ps over medium; a fence around the
record FIFO at the south end made timing worse (-433 ps).
