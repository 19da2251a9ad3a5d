1.5 GHz grade: the top's grid under M9
=====================================

The grade runs the SRAMs at 3.22, 5.4 and 1.61 mW, and at those powers the
top's static drop read 2.05% on VDD against the 2% limit. The grade must keep
the released top's M9 straps exactly, since the chip's grid joins them, so
the grid below M9 was strengthened for the grade alone (commit 80a5f59).
With ``GRADE`` unset ``flow/top/power.tcl`` builds the released grid. Run on
the released top's floorplan database, it wrote a power-stage database whose
DEF has the same SHA-256 sum as the released flow's (``604349e5f8d7``, first
twelve digits).

Where the drop builds
---------------------

We reran sign-off's own drop script on the layout of the class analysis run
(1.5 GHz grade: timing classes on the released layouts, section Static drop
at the grade's powers) and wrote its drop on each layer in 2 um bins. M9 is
the ideal source there, so all of the drop builds below it.

.. list-table:: VDD at the west delay-line half, class analysis run
   :header-rows: 1

   * - Layer
     - Drop
   * - M8, at the crossing beside the half
     - up to 4.3 mV
   * - M7, the straps 6 um either side
     - 6 to 8 mV
   * - M6, over the half
     - 11 to 13 mV
   * - M5 and the M4 pins
     - 13.3 to 14.3 mV

The spine's M7 straps pass beside the half, not over it, so about 5 mV builds
along M6 from them to the macro and another 3 to 4 mV along M7 between its
M8 crossings. VSS shows the same steps (8.4 mV on M7, 12.5 mV on M6, 13.9 mV
at the pins). At the slices every M6 pin of a slice sits near one voltage
(13.2 mV on ``u_slice_3``). Of that, 6.2 mV builds along M8 midway between
two M9 straps, because each M8 strap collects 21.6 um of M7, and the rest
along M7 and its cuts.

Change
------

For ``GRADE=1500`` the grid gets M8 straps midway between the core's M8
straps, in a grid of their own that joins them to M7 only, and two M7 pairs
over each delay-line half, joined to M6 below and M8 above. M8 carries no
signals, so the new M8 straps take no routing track. The M7 pairs take about
2.2 um of the 8.4 um of M7 over each half, where the spine's own straps are
cut back. The cut pitches of 0.078 um (M6 to M7) stay as in the released
grid.

The first attempt halved the core's M8 pitch, which gave 1.535% and 1.560%,
but the frozen check failed::

    fail layer/M9: 2 changes: VDD (via8_9_1600_1600_14_14_114_114 new at 9.36 20.16), VSS (via8_9_1600_1600_14_14_114_114 new at 6.16 16.96)

A V8 cut is part of M9 for that check, so the new straps must not reach M9.
Without those cuts, the M8 straps alone gave 1.920% and 1.870%, and the M7
pairs alone 1.901% and 1.686%. These two figures are estimates: the first
build's filled database was given each candidate grid and sign-off's drop
script was run on it with that build's own powers. That method gave the
first build's 2.0507% and 1.984% exactly, and 1.538% and 1.564% for the
first attempt, which measured 1.535% and 1.560%.

Results
-------

Drop is sign-off's ``ir`` check. Setup and hold are the flow's figures at
routing (``9_route_summary.txt``) and overflow is global routing's. Each
build ran ``make GRADE=1500 top-gds`` with four threads on the grade's first
slice build. Commit 44aaac9 is the flow of the grade's first build, and
f311fff includes the record unit's patch and the grade's repair.

.. list-table::
   :header-rows: 1

   * - Build
     - VDD drop
     - VSS drop
     - Setup, TNS
     - Hold
     - Overflow
     - M9 frozen
   * - Class analysis run, released top
     - 2.0489%
     - 1.9809%
     -
     -
     -
     -
   * - 44aaac9, released grid (first build)
     - 2.0507%, 14.4 mV
     - 1.984%, 13.9 mV
     - -32.0 ps, -3,696.6 ps
     - +10.3 ps
     - 0
     - pass
   * - 44aaac9, M8 pitch halved
     - 1.535%, 10.7 mV
     - 1.5604%, 10.9 mV
     - -59.1 ps, -10,620.0 ps
     - +10.6 ps
     - 0
     - fail
   * - 44aaac9, this grid
     - 1.6209%, 11.3 mV
     - 1.4564%, 10.2 mV
     - -77.1 ps, -17,496.7 ps
     - +10.1 ps
     - 0
     - pass
   * - f311fff, released grid
     - 2.0524%, 14.4 mV (fails)
     - 1.9856%, 13.9 mV
     - +5.5 ps, 0
     - +10.3 ps
     - 0
     -
   * - f311fff, this grid
     - 1.6209%, 11.3 mV
     - 1.4603%, 10.2 mV
     - +4.4 ps, 0
     - +10.1 ps
     - 0
     - pass

On f311fff with this grid the worst VDD spot is ``u_slice_3`` (11.3 mV) and
the worst VSS spot is the west delay-line half (10.2 mV), against the limit
of 14.0 mV. The frozen check passed 5 of 5 (ports, pins, pin order, outline
and ``layer/M9``). Detailed routing left no violation. The global router's M7
capacity fell by 1.2% (5,454,478 to 5,387,775), with M7 used at 6.69% against
6.65%.

The routed setup of the 44aaac9 builds does not measure the grid's cost.
That flow is deterministic (the released grid placed at -20.4 ps twice), but
its result follows the grid's shapes. Shifting the M8 straps by 36 nm, or
widening them by 32 nm, placed at -20.9 and -19.6 ps. Grids with M8 at twice
the density placed between -29.3 and -47.2 ps, and this grid placed at
-3.9 ps and then routed at -77.1 ps, with 1,276 clock buffers against 946.
The halved pitch with its straps moved by 36 nm routed at -39.4 ps, against
-59.1 ps unmoved. On f311fff the same grid cost 1.1 ps of setup and 0.2 ps of
hold.

Not checked
-----------

- DRC, LVS and sign-off's ``grid`` check on the new straps. Only ``ir`` and
  ``frozen`` were run.
- A rebuild of the released grade beyond its power stage. The released
  branch of the script is unchanged, and its power-stage DEF is identical.
- Flat timing, the own checks and a whole sign-off run of the grade's top
  with this grid.

Commands
--------

From a clone whose ``build`` holds the grade's first slice build and the
slice's sign-off folder::

    make GRADE=1500 top-gds
    signoff run signoff/lrm_top_1500.toml --only ir --out <drop run>
    signoff run signoff/lrm_top_1500.toml --only frozen --out <frozen run>

Each build took 7 to 13 minutes, each ``ir`` run 6.5 to 9.5 minutes and each
``frozen`` run under 2 minutes, on 2026-12-23.
