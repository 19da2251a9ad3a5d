Runs
====

Each run that decided something has a record beside this table. Stage is the
last stage reached. Slack is at SS for setup and at FF for hold, in ps; cell
area is standard cells without taps, in um2; utilization is the flow's.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - `slice_first_synthesis`_
     - slice
     - 9301245
     - synthesis
     - 0 (estimate)
     -
     -
     -
     -
     - 36,686
     -
   * - `slice_first_placement`_
     - slice
     - a2973b7
     - placement
     - +26.6
     - 0
     - not run
     - not run
     - not run
     - 41,788
     - 54.2%
   * - `slice_hit_budget`_
     - slice
     - 296c3f0
     - placement
     - +14.5
     - 0
     - not run
     - not run
     - not run
     - 41,548
     - 54.2%
   * - `top_first_placement`_
     - top
     - a2973b7
     - placement
     - -182.7
     - -15,213
     - not run
     - not run
     - not run
     - 29,424
     - 19.7% of spine rows

   * - `top_first_mutants`_
     - top
     - 62fe853
     - mutants
     -
     -
     -
     -
     -
     - 26 of 30, 16 of 20 caught
     -

   * - `top_candidate_split`_
     - top
     - f27b92b
     - placement
     - +7.1
     - 0
     - not run
     - not run
     - not run
     - 31,634
     - 20.6% of spine rows

   * - `slice_first_signoff`_
     - slice
     - 392da5d
     - GDS, SIGNOFF PASS
     - +5.0
     - 0
     - +15.9
     - 0
     - 0
     - 49,444
     - 55.64%

   * - `bench_second_pass`_
     - both
     - 76bc344
     - mutants, coverage
     -
     -
     -
     -
     -
     - top 30 of 30, 20 of 20
     -

   * - `top_first_route`_
     - top
     - 3e0baf7
     - detailed route, sign-off FAIL
     - -425.2
     - -52,855
     - -11.9
     - 2,020 gcells
     - 14,123
     - 43,749
     -

   * - `top_second_route`_
     - slice
     - 76cb5f8
     - GDS, SIGNOFF PASS (rebuilt)
     - +5.0
     - 0
     - +15.9
     - 0
     - 0
     - 49,455
     - 55.64%

   * - `top_second_route`_
     - top
     - ef91850
     - GDS, SIGNOFF PASS
     - +8.2
     - 0
     - +7.1
     - 0
     - 0
     - 43,445
     -

   * - `bench_seeds`_
     - top bench
     - b3193f4
     - simulation
     -
     -
     -
     -
     -
     -
     -
   * - `slice_bench`_
     - slice bench
     - 7ef6225
     - simulation
     -
     -
     -
     -
     -
     -
     -
   * - `eco_slice`_
     - ECO slice
     - 31f2f33
     - GDS
     - +8.3 (flow)
     - 0
     - +16.4 (flow)
     - 0
     - 0
     - 49,522
     - 55.7%
   * - `both_revisions_signoff`_
     - slice, ECO slice
     - 31f2f33
     - sign-off, OPEN
     - +5.0, +13.8
     - 0
     - +15.9, +15.9
     - 0
     - 0
     - 49,455, 49,522
     - 55.64%, 55.65%
   * - `both_revisions_signoff`_
     - top, ECO top
     - 31f2f33
     - sign-off
     - +8.2, +8.2 ps
     - 0
     - +7.1, +7.1 ps
     - 0
     - 0
     - 43,445
     -
   * - `release_1_0`_
     - slice, ECO slice
     - 915dab5
     - sign-off from a fresh clone, OPEN
     - +5.0, +13.8
     - 0
     - +15.9, +15.9
     - 0
     - 0
     - 49,455, 49,522
     - 55.64%, 55.65%
   * - `release_1_0`_
     - top, ECO top
     - 915dab5
     - sign-off from a fresh clone, OPEN
     - +8.2, +8.2
     - 0
     - +7.1, +7.1
     - 0
     - 0
     - 43,445
     -
   * - `release_1_0_signoff`_
     - slice, ECO slice
     - 1f7b186
     - release run from a fresh clone, PASS
     - +5.0, +13.8
     - 0
     - +15.9, +15.9
     - 0
     - 0
     - 49,455, 49,522
     - 55.64%, 55.65%
   * - `release_1_0_signoff`_
     - top, ECO top
     - 1f7b186
     - release run from a fresh clone, PASS
     - +8.2, +8.2
     - 0
     - +7.1, +7.1
     - 0
     - 0
     - 43,445
     -
   * - `worst_paths_1_0`_
     - slice, ECO slice, top, ECO top
     - 1f7b186
     - worst paths of the release run
     - +5.0, +13.8, +8.2, +8.2
     - 0
     - +15.9, +15.9, +7.1, +7.1
     -
     - 0
     - 49,455, 49,522, 43,445
     - 55.64%, 55.65%
   * - `grade_1500_classes`_
     - slice, top, flat
     - 1f7b186
     - released layouts timed at 666 ps
     - -43.0, -39.8, -41.2 flat
     -
     - unchanged
     -
     -
     -
     -
   * - `grade_1500_first_build`_
     - grade slice, grade top
     - 9384c3e
     - routing at 666 ps; slice partial sign-off
     - +5.8 (sign-off), -32.0
     - 0, -3,696.6
     - +16.2 (sign-off), +10.3
     -
     -
     - 50,110, 45,147
     - 55.9%
   * - `grade_1500_top_closure`_
     - grade top
     - a423bbb
     - whole sign-off at 666 ps
     - +4.9 (sign-off); flat -12.9
     - 0
     - +10.0 (sign-off); flat shift -5.3
     - 0
     - 0
     - 44,933
     -
   * - `grade_1500_grid`_
     - grade top
     - 80a5f59
     - routing, drop
     - +4.4
     - 0
     - +10.1
     - 0
     - 0
     -
     -
   * - `grade_1500_flat_eco`_
     - grade top
     - ff00105
     - routed repair against the slice's derated views; sign-off slack, electrical, clocks
     - +7.7 (sign-off); flat +0.9
     - 0
     - +10.0 (sign-off); flat shift +7.1
     - 0
     - 0
     - 44,947 (flow's count)
     -
   * - `grade_1500_release_bars`_
     - grade slice and top
     - ff00105
     - whole sign-off under the release bars, fresh clone
     - slice +5.8, top +7.7; flat +0.9
     - 0
     - slice +16.2, top +10.0; flat shift +7.1
     - 0
     - 0
     - 50,110 and 44,947
     - 55.86
   * - `release_1_1_signoff`_
     - slice, ECO slice, grade slice
     - 57cefcf
     - release run from a fresh clone, PASS
     - +5.0, +13.8, +5.8
     - 0
     - +15.9, +15.9, +16.2
     - 0
     - 0
     - 49,455, 49,522, 50,110
     - 55.64%, 55.65%, 55.86%
   * - `release_1_1_signoff`_
     - top, ECO top, grade top
     - 57cefcf
     - release run from a fresh clone, PASS
     - +8.2, +8.2, +7.7; grade flat +0.9
     - 0
     - +7.1, +7.1, +10.0; grade flat shift +7.1
     - 0
     - 0
     - 43,445, 43,445, 44,947
     -

   * - `match_fifo_and_derated_views`_
     - top
     - a43c702
     - functional ECO and fill
     - +6.7 (flow); the grade -39.5
     - 0
     - +10.3
     - 0
     - 0
     - 43,832
     -
   * - `slice_clock_trim`_
     - top, ECO top
     - e5b374f
     - sign-off under the release bars, PASS
     - +5.892, +5.892
     - 0
     - +6.736, +6.736
     - 0
     - 0
     - 43,832
     -

   * - `grade_1500_record_stream`_
     - grade top
     - 17a3d49
     - late registers; sign-off slack, clocks, electrical
     - -17.8 (flow), -22.1 (sign-off)
     - -1,351 (flow)
     - +10.1 (flow), +6.2 (sign-off)
     - 0
     - 0 (router's check)
     - 47,501
     -
   * - `grade_1500_released_layout`_
     - grade slice, grade top
     - 9cf3fd7
     - sign-off under the release bars, PASS
     - +5.777, +5.509
     - 0
     - +16.186, +9.041
     - 0
     - 0
     - 44,967 (top)
     - 55.86% (slice)
   * - `top_signoff_slice_views`_
     - top, ECO top, grade top
     - 703f378
     - sign-off under the release bars, PASS
     - +5.280, +5.007, +6.915
     - 0
     - +6.736, +6.736, +4.613
     - 0
     - 0
     -
     -
   * - `reg_port_held_access`_
     - register-port bench
     - 5837732
     - simulation
     -
     -
     -
     -
     -
     -
     -

.. _slice_first_synthesis: slice_first_synthesis.rst
.. _top_second_route: top_second_route.rst
.. _top_first_route: top_first_route.rst
.. _bench_second_pass: bench_second_pass.rst
.. _slice_first_signoff: slice_first_signoff.rst
.. _top_candidate_split: top_candidate_split.rst
.. _top_first_mutants: top_first_mutants.rst
.. _slice_first_placement: slice_first_placement.rst
.. _slice_hit_budget: slice_first_placement.rst
.. _top_first_placement: top_first_placement.rst
.. _bench_seeds: bench_seeds.rst
.. _slice_bench: slice_bench.rst
.. _eco_slice: eco_slice.rst
.. _both_revisions_signoff: both_revisions_signoff.rst
.. _release_1_0: release_1_0.rst
.. _release_1_0_signoff: release_1_0_signoff.rst
.. _grade_1500_classes: grade_1500_classes.rst
.. _worst_paths_1_0: worst_paths_1_0.rst
.. _grade_1500_first_build: grade_1500_first_build.rst
.. _grade_1500_top_closure: grade_1500_top_closure.rst
.. _grade_1500_grid: grade_1500_grid.rst
.. _grade_1500_flat_eco: grade_1500_flat_eco.rst
.. _grade_1500_release_bars: grade_1500_release_bars.rst
.. _release_1_1_signoff: release_1_1_signoff.rst
.. _match_fifo_and_derated_views: match_fifo_and_derated_views.rst
.. _slice_clock_trim: slice_clock_trim.rst
.. _grade_1500_record_stream: grade_1500_record_stream.rst
.. _grade_1500_released_layout: grade_1500_released_layout.rst
.. _top_signoff_slice_views: top_signoff_slice_views.rst
.. _reg_port_held_access: reg_port_held_access.rst
