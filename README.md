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

![Routed top: four slices in the corners, the spine with the verify cache and its wires between them](doc/pictures/lrm_top_routed.png)

The picture is the routed top of commit ef91850 with its signal wires, drawn
by `flow/common/picture.tcl` (`PICTURE_WIRES=1`).

## Targets and results

Both levels are signed off. The slice's whole sign-off run on commit 76cb5f8
and the top's on the layout of commit ef91850 each gave SIGNOFF PASS, with
nothing pending (runs/top_second_route.rst). Figures come from the runs
named in the last column (records in `runs/`), made on the commits those
records name.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 714 ps | setup slack +5.0 ps (sign-off) | runs/top_second_route.rst |
| Hold at FF, slice | met | +15.9 ps (sign-off) | runs/top_second_route.rst |
| Core clock at SS, top | 714 ps | setup slack +8.2 ps (sign-off), +3.3 ps flat across both levels | runs/top_second_route.rst |
| Hold at FF, top | met | +7.1 ps (sign-off), +7.0 ps flat | runs/top_second_route.rst |
| Probes per cycle | L = 16, at least 99% | 15.98 (99.9%) | sign-off goals, test=workload |
| Beat in to candidate out | at most 12 cycles | 12 | sign-off goals, all runs |
| SLVT share | at most 28% of cells | top 23.8%, slice 0%, whole block 4.3% (routed) | own check on the signed-off levels |
| Slice utilization | 56% at routing | 55.64% (sign-off) | runs/top_second_route.rst |
| Channel between slices | at most 12 um | 11.95 um | own check on the routed top |
| Static IR drop | 3% per rail | slice 0.474% of its 1% share, top 1.92% (VDD) and 1.85% (VSS) of its 2% | runs/slice_first_signoff.rst, runs/top_second_route.rst |
| Mutants caught | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20, slice 29 of 30 and 20 of 20 | sign-off, runs/top_second_route.rst |
| Coverage | 90% of lines and branches | top 99.8% and 98.8%, slice 100% | sign-off |
| Cells | about 290,000 | 211,009 routed without taps and fill: slice 41,891 (x4), top 43,445 | stage summaries of the signed-off layouts |
| Die | 1.5:1 | 663.0 x 442.0 um, 293,046 um2 | doc/plan.rst, outline at RTL freeze |

The top's margins on drop (1.92% of 2%) and slew (312.8 ps of 320 ps) are
thin. The cell count is below the specification's figure of about 290,000,
which was planned as 65,000 a slice. The design was not padded to reach it.

## Status

RTL freeze: the RTL of both levels is frozen as of commit 76cb5f8. The
outline at freeze is the slice of 266.0 x 205.2 um and the die of 663.0 x
442.0 um (293,046 um2), derived in the plan (section "Outline at RTL
freeze"). A later RTL change needs a reason from a report, a review or a
failing test.

Closed: the specification (doc/interface.rst), the plan (doc/plan.rst), the
review table (doc/design_review.rst), the full RTL of both levels, the
reference model and the self-checking bench (12 runs, all passing, with
mutants and coverage in CI), the constraints by mode at both levels, the
flow from synthesis to GDS at both levels with the top merged with the
slice's GDS, the slice's views for the top (one session a corner), SIGNOFF
PASS at both levels, and the own checks on the signed-off outputs: scan shift
through all 48 chains, the four-state reset, flat timing across both levels
at SS and FF in both modes, the clock arrival across both levels, slice
utilization, channel width and the SLVT share.

`make signoff` on a fresh clone of commit 1c4a565 rebuilt both levels, gave
SIGNOFF PASS on both and passed every own check, in 46 minutes.

Open: the functional ECO and hand-off.

Known limits of the checks: the verify cache and delay line have typical
timing views only, so every path through them is an estimate with a 10%
derate. The record FIFO's entry gates now keep one free entry in hand, where
the earlier gating kept two, and the bench reaches that limit (23 stored
records of 24). The simulator and Verilator can draw different stimulus for
the same seed in five of the twelve runs, so a failure seen in one may not
show in the other. One slice mutant survives (29 of 30 caught): the
crossbar's insert term of lane 11, which the top never drives at L = 16,
where only lane 15 carries an insert. Catching it needs a bench of the slice
alone, which the project does not have.

## Using the repository

The test command is `make ci` (what CI runs through `.ci/run`): the bench,
coverage and mutants of both levels, both flows at full size through
detailed routing and fill with their route gates (a router violation or a
negative slack that `signoff/pending` does not list fails), equivalence of
each level's routed netlist with its RTL, the early sign-off runs and the
own checks on the placed levels. `make signoff` rebuilds both levels from a
clean checkout to GDS, runs the sign-off command on each and then the own
checks on the signed-off outputs. Other targets: `make slice-route`,
`make slice-gds`, `make slice-views`, `make top-route`, `make top-gds`,
`make slice-signoff`, `make top-signoff` and `make own-checks`. Build
output goes to `build/`.

The project needs the installed sign-off command `signoff` (configurations in
`signoff/`, the locked limits of the specification in
`signoff/*.limits.toml`), and the synthesis, layout, simulation and
equivalence tools that `tools/` names and documents (`tools/README.rst`),
with OpenROAD, KLayout, Verilator and the ASAP7 kit of OpenROAD-flow-scripts.
