# Neligh-LRM

Neligh-LRM is the long-range match engine of a deduplicating storage
controller. It takes a 128-bit byte stream at one beat a cycle (22.4 GB/s at
1.4 GHz), computes a 64-bit Rabin fingerprint of the 64-byte window at every
byte offset, probes an index of earlier windows with all 16 fingerprints of a
beat, inserts one window in every 256 bytes, and reports verified matches and
unverified candidates on a 128-bit record stream. It is built in ASAP7 as
four hardened slices (`lrm_slice`, 16 index SRAMs each) under a top level
(`lrm_top`) that holds the verify cache, the delay line and the rest of the
logic.

![Routed block: four slices in the corners with their 16 index SRAMs and pin edges facing the spine, and the spine with the verify cache, the delay line and the top's placed cells](doc/pictures/lrm_top_routed.png)

The picture is the routed top of commit d88211d (the top laid out again
with its functional ECO and the slices' clock trim, DEF `f5e833690df9`;
drawn from it, the picture is byte for byte that of commit a43c702, since
the trim changes four cells' threshold flavour only) with the released routed slice
(DEF `6472ef266b20`) drawn into each slice instance: index SRAMs in orange, the
verify cache in green, the delay line in purple, SRAM pin edges in black, the
top's cells in dark blue, the slices' cells in light blue, the slices' and the
top's pin edges in red and the M8 and M9 supply straps in grey. It is drawn in
KLayout by `flow/common/picture_block.py` from both DEFs.

The block is built and tested with 16 fingerprint lanes (L = 16) only. The
slice's RTL takes L as a parameter, but the top's position and insert logic
assume 16 lanes, and nothing at L = 8 is built.

The block ships in two revisions. The base revision gives a pending insert
priority over probes to its bank. In the ECO revision the probe wins unless
the insert has already waited two cycles (specification, section "ECO
revision"). The ECO is a patch on the routed base slice; the top's own
layout is the same in both. The top's layout is placed and routed from its
RTL as frozen at commit 76cb5f8, and the one change of the top's function
since then, the verify engine's bound on the match FIFO, enters the routed
top as a functional ECO of 5 cells added, 2 loads moved and 2 cells removed (`flow/top/functional_eco.tcl`).
A last stage then extracts the routed top as sign-off does and moves
buffers of each slice's own clock feed to SLVT where that evens out the
slice's output and input setup slack (`flow/top/slice_clocks.tcl`; four
buffers of `u_slice_3`'s feed).

## Targets and results

Two faults of releases 1.0 and 1.1 have been mended since: the verify
engine stopped comparing with seven of the match FIFO's eight records
stored, and the Liberty views (the slice's for the top, and the delivered
ones of both levels) left the level's own 5% of on-chip variation out of
their setup and hold arcs (runs/match_fifo_and_derated_views.rst). Release
1.0's top was laid out again with both mends. The 1.5 GHz grade keeps
release 1.1's top layout, into which the functional ECO brings the match
FIFO mend (runs/grade_1500_released_layout.rst). The slices' layouts are
those of the releases, with their views written again.

Sign-off of the mended design, one configuration at a time under
`signoff run --release`, on this machine. The three tops' runs are of
commit 703f378, which has them read each slice's views written on the
slice's own sign-off parasitics, as the delivered views are
(runs/top_signoff_slice_views.rst). The runs of release 1.0's slices are of
commit a43c702; the slices' layouts have not changed since, and the slices
rebuilt on this machine kept their DEF checksums. The grade's two runs
were repeated by `make signoff-grade SIGNOFF_BARS=--release` on commit
c3f4f71 with the same figures:

| Configuration | Verdict | Setup at SS | Hold at FF | Other figures |
|---|---|---|---|---|
| `lrm_slice` | SIGNOFF PASS, 29 checks passed | +4.994 ps | +15.947 ps | figures and DEF checksum `6472ef266b20` as released |
| `lrm_slice-eco` | SIGNOFF PASS, 30 checks passed | +13.773 ps | +15.945 ps | 184 ECO cells; DEF `d15d366f9a89` as released |
| `lrm_top` | SIGNOFF PASS, 30 checks passed | +5.280 ps (`u_slice_0` into `u_regs.read_hold[16]`) | +6.736 ps | DEF `f5e833690df9`; drop 1.913%, port skew 20.7 ps, power 710.8 mW |
| `lrm_top-eco` | SIGNOFF PASS, 31 checks passed | +5.007 ps (the same path) | +6.736 ps | the same top layout with the ECO slices; power 711.1 mW |
| `lrm_slice_1500` | SIGNOFF PASS, 30 checks passed | +5.777 ps | +16.186 ps | DEF `8e55e7efa424` as released in 1.1 |
| `lrm_top_1500` | SIGNOFF PASS, 31 checks passed | +6.915 ps (`in_valid` into `u_ingress.newest_beat[15]`) | +4.613 ps | DEF `66f8d8cfc947`: release 1.1's layout with the functional ECO; drop 1.621%, port skew 29.1 ps, power 764.8 mW |

Own checks on the signed-off outputs (`make own-checks` with the signed-off
folders), both revisions: scan shift through all 48 chains, the chain
inputs, the four-state reset, utilization (55.64%, ECO 55.65%), channels (11.952 um),
the SLVT share (top 24.86%, block 4.51%), flat timing at SS and FF in both
modes and clock arrival across the levels all pass. Flat timing at SS in func mode reads +3.3 ps of setup in both (`rec_ready` into the match FIFO's head, a path of the top alone; slice to top +8.6 ps base and +6.5 ps ECO, top to slice +14.2 and +24.3 ps) and +6.8 ps of hold at FF; the largest clock arrival offset is 12.0 ps (ECO 12.2 ps) of 30, at `u_slice_2`.

The hand-off views of the mended design are built (`make handoff
REVISION=base` and `REVISION=eco`, on the tops' runs of commit 703f378), with every SDC check of both levels,
modes and corners passed: the delivered SDC's setup at SS and hold at FF equal sign-off's to 0.001 ps (the check allows 2 ps). The block's drop, the top's at a slice plus the slice's own, is 2.24% on `VDD` and 2.00% on `VSS` (ECO 2.25% and 2.04%), which leaves the chip 0.76% and 1.00% (ECO 0.75% and 0.96%) of the specification's 3%.

The release tables below give the figures of the released layouts, whose top
carries both faults.

The figures come from the release run of release 1.0: `make release` on a
fresh clone of commit 1f7b186 with an empty HOME, which rebuilt every layout
and gave SIGNOFF PASS under `signoff run --release` for all four
configurations (runs/release_1_0_signoff.rst). They equal those of the
earlier whole sign-off runs of commit 31f2f33 (runs/both_revisions_signoff.rst),
whose layouts have the same DEF checksums, and those of the release run of
release 1.1 on commit 57cefcf (runs/release_1_1_signoff.rst), which rebuilt
the same layouts.

| Target | Specification | Base | ECO |
|---|---|---|---|
| Core clock at SS, slice | 714 ps | setup slack +5.0 ps | +13.8 ps |
| Hold at FF, slice | met | +15.9 ps | +15.9 ps |
| Core clock at SS, top | 714 ps | +8.2 ps; +3.3 ps flat across both levels | +8.2 ps; +3.3 ps flat |
| Hold at FF, top | met | +7.1 ps; +7.0 ps flat | +7.1 ps; +7.0 ps flat |
| Probes per cycle | L = 16, at least 99% | 15.98 (99.9%) | 15.98 (99.9%) |
| Beat in to candidate out | at most 12 cycles | 12 | 12 |
| ECO cells added or moved | at most 250 a slice | | 184 (92 added, 92 moved; 198 resized, 25 removed) |
| SLVT share | at most 28% of cells | top 23.8%, slice 0%, block 4.3% | top 23.8%, slice 0%, block 4.3% |
| Slice utilization | 56% at routing | 55.64% | 55.65% |
| Channel between slices | at most 12 um | 11.95 um | same layout |
| Static IR drop | 3% per rail | slice 0.478% of its 1%, top 1.913% VDD and 1.850% VSS of its 2% | slice 0.515%, top 1.913% and 1.850% |
| Port skew at the top | sign-off's bar | 18.7 ps | 18.7 ps |
| Coverage, top bench | 90% of lines and branches | 99.8%, 99.4% | 99.8%, 99.4% |
| Coverage, slice bench | 90% of lines and branches | 100%, 100% | 100%, 100% |
| Mutants caught | 85% of 30, 70% of 20 | top 30 and 20, slice 30 and 20 | top 30 and 20, slice 30 and 20 |
| Die | 1.5:1, fixed at RTL freeze | 663.0 x 442.0 um, 293,046 um2; slice 266.004 x 205.2 um | same |
| Cells | about 290,000 | 241,265 routed without taps and fill: slice 49,455 (x4), top 43,445 | slice plus 92 added and 25 removed a slice |

The cell count is below the specification's figure of about 290,000, which
was planned as 65,000 a slice (the plan, section on sizes, says where the
estimate went wrong). Nothing was padded or cut. The earlier README figure of
211,009 took the slice's taps off twice.

Own checks on the signed-off outputs, base revision: scan shift through all
48 chains, the four-state reset, flat timing at SS and FF in both modes
(setup +3.3 ps, hold +7.0 ps), clock arrival across the levels (offset at
most 14.8 ps of 30), utilization, channels and the SLVT share all pass.
The same checks pass on the ECO revision, where one chain of each slice is
956 flops long, flat timing reads +3.3 ps of setup and +7.0 ps of hold, and
the largest clock arrival offset is 14.9 ps.

### Thin margins

Three margins of the released top are thin: the drop (1.913% of the top's 2%), the
slew at `load_slew26947/A` (312.8 ps of 320 ps) and flat setup (+3.3 ps, on
the exchange path into the slices). They pass, and the ECO left the top's
layout as it was, so they were left. What might raise them (more M7 straps
over the spine, a larger driver before that pin, the exchange registers moved
nearer the slices' pin edges) was not tried. The ECO slice's setup
(+13.8 ps) is thin in the same way.

### 1.5 GHz grade

The grade is signed off with both mends. Its top keeps release 1.1's
layout: make rebuilds release 1.1's slice and top from commit 57cefcf,
whose final DEF must keep its released checksum `9c2acf63aa94`, and the
current flow takes that routed top through the functional ECO (2 cells
added, 1 load moved, 2 cells removed), the late registers' leaf buffers and
the slices' clock trim (`flow/top/top.mk`, "A grade's top layout";
`grades/1500/top_layout.txt`). Its slice's layout is release 1.1's.

Figures of `make signoff-grade SIGNOFF_BARS=--release` on commit c3f4f71,
which signed off the slice, wrote the slice's views for the top's sign-off
from that run, signed off the top and ran every own check on the same
outputs (runs/grade_1500_released_layout.rst,
runs/top_signoff_slice_views.rst):

| Target | Grade's limit | Slice | Top |
|---|---|---|---|
| Core clock at SS | 666 ps | setup +5.8 ps | +6.9 ps, through the slice's derated views; flat across both levels +1.4 ps |
| Hold at FF | met | +16.2 ps | +4.6 ps (`shift`, `scan_in[25]` into `u_slice_3`), +10.0 ps in `func`; flat +10.0 ps, flat in shift mode +7.8 ps |
| SLVT share | at most 28% | 6.43% | 25.76% (block 9.97%) |
| Slice utilization, channels | 56%, 12 um | 55.86% | 11.952 um |
| Static IR drop | 1% slice, 2% top | 0.860% | VDD 1.621%, VSS 1.460% |
| Port skew at the top | 33.3 ps | | 29.1 ps |
| Clock arrival across the levels | own check, 30 ps | | 28.4 ps (`u_slice_3` after the top's mean) |
| Probes per cycle, latency | 99% of 16, 12 cycles | | 15.98 (99.9%), 12 |
| Outline, pins, pin order, M9 | as released | frozen check passed | frozen check passed |
| Power at TT on the workload | | 160.4 mW | 764.8 mW |
| Sign-off under the release bars | SIGNOFF PASS | 30 passed | 31 passed |

The flat setup of +1.4 ps is on a path of the top alone (`in_valid` into
the ingress), whose own sign-off timing passes. It and the clock arrival
offset (28.4 of 30 ps) are the grade's thinnest margins and were not worked
on.

The grade's hand-off views are built (`make handoff REVISION=grade_1500`),
with the derates in their setup and hold arcs, and all eight of their SDC
checks pass, the largest gaps 0.214 ps at the top (`shift` hold at FF,
+4.399 ps with the delivered views against sign-off's +4.613 ps) and
0.490 ps at the slice (hold at FF).

## Release 1.0

Release 1.0 is commit 1f7b186, with both revisions, and it is signed off.
`make release` on a fresh clone of that commit, with an empty HOME and an
empty build folder, placed so that sign-off's `lock` check compared the
locked limits and passed, rebuilt both levels and the ECO slice, gave
SIGNOFF PASS for `lrm_slice`, `lrm_top`, `lrm_slice-eco` and `lrm_top-eco`
under the release bars, and passed every own check on both revisions, in
1 h 38 min (runs/release_1_0_signoff.rst). The worst paths, drop spots and
slew pins of that run, with what limits each, are in runs/worst_paths_1_0.rst.

An earlier mark at commit 915dab5 was not signed off. Its locked die-area
goal (54,584 um2) misread the frozen outline, whose width of 266.004 um is a
whole number of sites and gives 54,584.02 um2. The corrected limits hold the
outline by width and height, and the layouts are the same (equal DEF
checksums: `6472ef266b20` base slice, `daf6d3fd8d80` top, `d15d366f9a89`
ECO slice).

The release's views are built with `make handoff` from the release run's
build. Since commit fa1bade their SPEF is sign-off's own extraction and their
Liberty is written on it, and the hand-off checks each delivered SDC's worst
setup at SS and hold at FF against sign-off's report, within 2 ps. On the
release run every such check agreed to 0.001 ps. The release's documents
are this README, the integration notes (doc/integration.rst) and the
specification (doc/interface.rst).

## Release 1.1

Release 1.1 is commit 57cefcf: release 1.0's two revisions, unchanged, and
the 1.5 GHz grade of the base revision, and it is signed off. `make release`
on a fresh clone of that commit, with an empty HOME and an empty build
folder, placed so that sign-off's `lock` check compared the locked limits
and passed, rebuilt every layout from the RTL, gave SIGNOFF PASS under the
release bars for `lrm_slice`, `lrm_top`, `lrm_slice-eco`, `lrm_top-eco`,
`lrm_slice_1500` and `lrm_top_1500`, and passed every own check on both
revisions and on the grade, in 4 h 46 min (runs/release_1_1_signoff.rst).
The released layouts kept release 1.0's DEF checksums and figures, and the
grade's layouts those of its earlier run on commit ff00105. To save time,
the grade's two levels were built in the same clone beside the released
builds before `make release` reached them; it found them up to date.

The commits after 57cefcf up to the one before 392d483 change documents,
`runs/signoff.csv` (the grade top's recorded setup, hold and cell area,
renewed from its last layout) and the hand-off's Liberty comparison (`make
handoff-compare`); the flows and the RTL are those of the release. Commit
392d483 and later mend the two faults named under Targets and results. `make handoff` built the base revision's and the grade's
views from the release run's build and sign-off runs, with every SDC check
passed. The integration notes give the grade's differences from release
1.0, among them its Liberty views arc by arc against release 1.0's (the same
pins and arcs at every corner). In the build on this machine, the views in
`build/handoff/base`, `eco` and `grade_1500` now belong to the mended
design (Targets and results).

## Status

RTL freeze: the base RTL of both levels is frozen as of commit 76cb5f8, with
the outline of the slice at 266.004 x 205.2 um and the die at 663.0 x 442.0 um
(293,046 um2), derived in the plan. The ECO's RTL change is the patch in
`eco/`, which make applies to a copy.

Closed: the specification (doc/interface.rst) with the slice's own behaviour
and the ECO revision, the plan, the review table, the RTL, the reference
model with the revision as a setting, the top bench (12 runs, the same
stimulus for a seed in both simulators) and the slice bench (11 runs), the
constraints by mode, both flows to GDS, the ECO stage on the routed base
slice with its report and equivalence proof, the hand-off views of both
revisions on sign-off's parasitics (`make handoff`), the integration notes
(doc/integration.rst), release 1.0 signed off under the release bars, and
the 1.5 GHz grade, released as 1.1 and signed off under the release bars
with release 1.0 in the same run. Since then: the verify engine's bound
on the match FIFO, mended in the RTL and brought into the routed top by the
functional ECO, and the bench's `match_fifo` run; the views written with
each level's derates; release 1.0's top laid out again, with a last stage
that trims the slices' clock feeds on sign-off's extraction; the grade's
top kept as released in 1.1 and brought to the mend by the same functional
ECO; SIGNOFF PASS under the release bars for all six configurations; every
own check on both revisions and on the grade; the hand-off views of
both revisions and of the grade; and the register-port bench
(`tests/reg_port`), which holds a write
that the core has seen over a core reset, cuts its handshake off with a
register-port reset alone and raises another access within the sweep
(runs/reg_port_held_access.rst).

Open:
- The mended design is not released: `make release`, all six
  configurations under the release bars on a fresh clone, has not been run
  on it. Each configuration passed on its own (Targets and results).
- The bench's `match_fifo` run stands outside sign-off's bench check, which
  takes twelve runs at most: `make check-match-fifo` runs it on the base, ECO
  and grade RTL in CI, and the top configurations give it as an extra bench
  of coverage and mutants, which do not count it at a release.
- The register-port bench stands outside sign-off's bench check, since the
  top bench is locked and holds its twelve runs: `make check-reg-port` runs
  it on the base, ECO and grade RTL in CI, `make check-reg-port-fault`
  shows in CI that it fails on the fault it was written for, and the top
  configurations give it as an extra bench of coverage and mutants, which
  do not count it at a release.
- Where a register-port reset cuts off a held access and no access follows
  it, the fault that the register-port bench was written for raises the
  core half's acknowledge flag for one `clk` cycle only. reg_clk samples
  that pulse only when one of its edges falls in it, so the bench's
  acknowledge monitor may miss it (at the bench's two phases it did), and
  the held write is performed with and without the fault. With an access
  behind the held one, the fault is always seen.
- The delivered views of releases 1.0 and 1.1 carry no on-chip variation
  in their check arcs; those of the mended design do.
- The slices' clock trim judges the top with the base slices' views only;
  the ECO revision's figures above come from its own sign-off run.
- The slice's views that the tops' flows read are written on the layout
  tool's extraction; sign-off of the tops and the delivered views read
  views written on the slice's sign-off extraction, which reads long wires
  slower (runs/top_signoff_slice_views.rst). The tops were laid out and
  closed against the former; writing the flows' views from a sign-off
  style extraction of the slice before its sign-off, and laying the tops
  out against them, was not done.
- The grade's steps are not part of CI, except the proof that its record
  unit equals the released one; its builds and sign-offs would take CI well
  past 40 minutes. The grade builds as a setting (`make GRADE=1500`, into
  `build/grade_1500`) with its RTL change in `grades/1500` applied to a
  copy, `make signoff-grade` signs it off and `make release` runs the
  released sign-off and then the grade's. The grade's top layout is
  rebuilt from commit 57cefcf in the repository's history, so a copy of
  the tree without its history cannot build the grade's top.
- The grade's thinnest margins, flat setup of +1.4 ps (`in_valid` into the
  ingress, a path of the top alone) and the clock arrival offset of 28.4 of
  30 ps at `u_slice_3`, were not worked on.
- The grade's layout, as built at commit 57cefcf, kept the functional false
  path through the slices' scan inputs in the shift session of its repair
  behind the tree; the last repair of its routed top repairs those inputs'
  hold instead (runs/grade_1500_flat_eco.rst).
- Outside the build: `flow/slice/ocv_views.tcl` and
  `flow/top/slice_input_eco.tcl` run in the grade's layout as they stand at
  commit 57cefcf (in `build/grade_1500/top_layout`); the current
  `flow/top/slice_input_eco.tcl`, and the grade's placement region for the
  record control registers, ran in the grade's own top flow at commit
  9eff9e8 (runs/grade_1500_record_stream.rst), which no layout uses now.

CI: since commit 01b2f9c the benches run in a lane of their own beside the
layout steps. A dry run of `.ci/run` on a clean clone of commit 53e54b4 with
an empty HOME passed 25 of 25 steps in 1,480 s (24.7 min), on 2026-12-23;
the layout lane set that time. A second dry run, of commit b0ca278, which
brings the grade setting, passed 25 of 25 in 1,973 s while two sign-off runs
of the grade shared the machine. The landing of commit b50b796, with its steps
one after another, had taken 2,072 s.
The landing of commit 44aaac9 passed in 1,484 s, and that of commit a5bc6a3,
which added two CI steps (the grade's record unit proved equal to the
released one, and the slice's chain inputs), in 1,826 s. A dry run of
`.ci/run` on a clean clone of commit 8193d9a with an empty HOME passed 27 of
27 steps in 3,930 s (65.5 min) on 2026-12-24, while the grade's sign-off
under the release bars shared the machine. The landing of commit 57cefcf
passed in 3,275 s. The released layouts of commit
ff00105 keep release 1.0's DEF checksums (base slice, top and ECO slice,
runs/grade_1500_release_bars.rst).

CI after the mends: a dry run of `.ci/run` on a clean clone of commit
bff94e9 with an empty HOME, beside the sign-off runs of that work, passed 28
of 28 steps in about 78 min, and the landing of commit 116bf35 passed in
3,728 s. A dry run of `.ci/run` on a clean clone of commit 1d347b4 (with the
slices' clock trim) with an empty HOME passed 28 of 28 steps in 67 min 10 s
on 2026-12-25, beside the sign-off run of `lrm_slice_1500`; its top's final
DEF had the signed-off checksum `f5e833690df9`. A dry run on a clean clone
of commit ee809a3 (with the grade's new placement region, select trial and
late-register stage) with an empty HOME passed 28 of 28 steps in 66 min
40 s, beside the grade's runs, and its top's final DEF kept that checksum.
Dry runs on clean clones with an empty HOME of commit b8956cd (the grade's
top from release 1.1's layout) and of commit c3f4f71 (the tops' sign-off
on the slices' sign-off views) passed 28 of 28 steps in 4,368 s and
3,681 s, beside the grade's and the tops' sign-off runs; both tops' final
DEFs kept `f5e833690df9`. A dry run on a clean clone of commit 202666b
(with the register-port bench's two steps) with an empty HOME passed 30 of
30 steps in 4,177 s on 2026-12-26, alone on the machine, and its top's
final DEF kept `f5e833690df9`.

Known limits of the checks: the verify cache, the delay line and the index
SRAMs have typical timing views only, so every path through them is an
estimate with a 10% derate. The record FIFO's entry gates keep one free entry
in hand, and the bench reaches that limit (23 stored records of 24). The
ECO's patch tool compares the two netlists by simulation; the equivalence
check (`make eco-equivalence`) and sign-off's `equiv` and `rtl` checks prove
the result.

## Using the repository

The test command is `make ci` (what CI runs through `.ci/run`): the bench,
coverage and mutants of both levels, both flows at full size through
detailed routing and fill with their route gates (a router violation or a
negative slack that `signoff/pending` does not list fails), equivalence of
each level's routed netlist with its RTL, the early sign-off runs and the
own checks on the placed levels, and the ECO stage with its route gate,
equivalence and bench at both levels. The benches run in one lane and the
layout steps in another, side by side (`scripts/ci_steps.txt`).
`make signoff` rebuilds both levels and the ECO from a clean checkout to GDS,
runs the sign-off command on the four
configurations (`signoff/lrm_slice.toml`, `lrm_top.toml`, `lrm_slice_eco.toml`,
`lrm_top_eco.toml`), writing each slice's views for its top's sign-off
from the slice's own run (`make slice-signoff-views`, `make
eco-signoff-views`) before the top's run, and then the own checks on the
signed-off outputs of each revision. The top's flow synthesizes its layout's netlist from the RTL
as frozen (`flow/top/frozen/` takes later changes back on a copy), routes
it, and its functional ECO stage (`flow/top/functional_eco.tcl`, with the
edit list of `flow/eco/patch.py` against the netlist of the RTL as it
stands) brings the routed top to the RTL. Before fill, the routed top is
extracted as sign-off extracts it, in sign-off's timer from LEF and DEF
(`flow/top/signoff_extraction.tcl`), and `flow/top/slice_clocks.tcl` trims
each slice's own clock feed on that extraction (runs/slice_clock_trim.rst). `make
check-match-fifo` runs the bench's `match_fifo` run on the RTL of the base,
ECO and grade, and `make check-reg-port` the register-port bench
(`tests/reg_port`) on the same three; `make check-reg-port-fault` passes
only when that bench fails on a copy of the base RTL with the fault it was
written for (`flow/checks/reg_port_fault.py`). For the 1.5 GHz grade, the routed top that the functional ECO
takes is release 1.1's, rebuilt from the commit that
`grades/1500/top_layout.txt` names. Other targets: `make slice-route`, `make slice-gds`,
`make slice-views`, `make top-route`, `make top-gds`, `make eco` (the ECO
slice, its report in `build/eco/slice/reports/eco_report.txt`, its views and
the top's GDS with it), `make eco-equivalence`, `make slice-signoff`,
`make top-signoff` and `make own-checks`. Build output goes to `build/`.

The hand-off views are built with `make handoff`, which writes each
revision's GDS, netlists (with and without supply pins), LEF abstracts,
Liberty and SPEF at SS, TT and FF, SDC for the `func` and `shift` modes, and
pin-order tables into `build/handoff/REVISION/`, with a manifest of
checksums. It reads the final folders of both levels as they stand and never
rebuilds a level; `make handoff REVISION=base` or `REVISION=eco` builds one.
Each build refuses a sign-off run that is unfinished or of another layout,
takes the SPEF of each corner from the level's sign-off run, checks that the
delivered SDC stands alone, gives the project SDC's slack at SS and
sign-off's worst setup at SS and hold at FF in each mode within 2 ps, and
that the pin order matches the committed tables. `make handoff-compare`
sets one revision's Liberty views beside another's, arc by arc, once both
are built (by default the grade's beside the base revision's). `make release`
runs `make signoff` and then `make signoff-grade` under the release bars
(`signoff run --release`). The
integration notes (doc/integration.rst) describe the views and what the chip
must provide.

The project needs the installed sign-off command `signoff` (configurations in
`signoff/`, the locked limits of the specification in
`signoff/*.limits.toml`), and the synthesis, layout, simulation and
equivalence tools that `tools/` names and documents (`tools/README.rst`),
with OpenROAD, KLayout, Verilator and the ASAP7 kit of OpenROAD-flow-scripts.
