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

![Top level after placement: four slices in the corners, the spine with the verify cache between them](doc/pictures/lrm_top_placed.png)

The picture is the placed top of commit 296c3f0 on views of the placed
slice, drawn by `flow/common/picture.tcl`.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`),
made on the commits those records name. The slice is signed off: its whole
sign-off run on commit 2cb4dec gave SIGNOFF PASS. The top is not signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 714 ps | routed setup slack +5.0 ps (sign-off) | runs/slice_first_signoff.rst |
| Hold at FF, slice | met | +15.9 ps (sign-off) | runs/slice_first_signoff.rst |
| Core clock at SS, top | 714 ps | placed WNS +7.1 ps on the placed slice's views, -17.2 ps on the routed slice's views, ideal clocks; routed -425.2 ps | runs/top_candidate_split.rst, runs/top_first_route.rst |
| Probes per cycle | L = 16, at least 99% | 15.98 (99.9%) | bench, test=workload |
| Beat in to candidate out | at most 12 cycles | 12 | bench, all runs |
| SLVT share | at most 28% of cells | slice 0%, top 17.6% (placed) | own check on the placed levels |
| Slice utilization | 56% at routing | 55.64% (sign-off) | runs/slice_first_signoff.rst |
| Channel between slices | at most 12 um | 11.95 um | own check on the placed top |
| Static IR drop | 3% per rail | slice 0.474% of its 1% share; top not closed | runs/slice_first_signoff.rst |
| Mutants caught | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20 | runs/bench_second_pass.rst |
| Coverage | 90% of lines and branches | top 99.8% and 98.8%, slice 100% | runs/bench_second_pass.rst |
| Cells | about 290,000 | 197,826 placed without taps: slice 41,548 (x4), top 31,634 | placement runs |

## Status

Closed: the specification (doc/interface.rst), the plan (doc/plan.rst), the
review table (doc/design_review.rst), the full RTL of both levels, the
reference model and the self-checking bench (12 runs, all passing, with
mutants and coverage in CI), the constraints by mode at both levels, the
flow through placement at both levels, and the slice's flow through
routing, GDS and its views for the top, with SIGNOFF PASS.

Open: the top's routing does not close yet. Global route overflows in the
west logic column at the mouth of the channel between the west slices, the
detailed route stops with 14,123 violations, and setup at SS misses by up to
425 ps (runs/top_first_route.rst); every miss stands in signoff/pending.
Also open: flat timing
and the clock check across both levels on routed data, RTL freeze, the
functional ECO and hand-off. CI routes the slice and places the top.

## Using the repository

The test command is `make ci` (what CI runs through `.ci/run`). The main
targets are `make slice-place`, `make top-place`, `make slice-early`,
`make top-early`, `make slice-check` and `make top-check`. Build output goes
to `build/`.

The project needs the installed sign-off command `signoff` (configurations in
`signoff/`, the locked limits of the specification in
`signoff/*.limits.toml`), and the synthesis, layout, simulation and
equivalence tools that `tools/` names and documents (`tools/README.rst`),
with OpenROAD, KLayout, Verilator and the ASAP7 kit of OpenROAD-flow-scripts.
