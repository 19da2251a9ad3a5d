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

Figures come from the runs named in the last column (records in `runs/`).
Nothing is signed off yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 714 ps | placed WNS +14.5 ps, ideal clocks | runs/slice_first_placement.rst |
| Core clock at SS, top | 714 ps | placed WNS +7.1 ps, ideal clocks | runs/top_candidate_split.rst |
| Hold at FF | met | not run (no clock tree yet) | |
| Probes per cycle | L = 16, at least 99% | 15.98 (99.9%) | bench, test=workload |
| Beat in to candidate out | at most 12 cycles | 12 | bench, all runs |
| SLVT share | at most 28% of cells | slice 0%, top 15.9% | placement runs |
| Slice utilization | 56% at routing | 54.2% at placement | runs/slice_first_placement.rst |
| Channel between slices | at most 12 um | 11.95 um (floorplan) | runs/top_first_placement.rst |
| Static IR drop | 3% per rail | not run | |
| Cells | about 290,000 | 197,826 placed: slice 41,548 (x4), top 31,634 | placement runs |

## Status

Closed: the specification (doc/interface.rst), the plan (doc/plan.rst), the
review table (doc/design_review.rst), the full RTL of both levels, the
reference model and the self-checking bench (12 runs, all passing), the
constraints by mode at both levels and the flow through placement at both
levels.

Open: clock trees, routing, GDS and sign-off at both levels, the project's
own sign-off scripts, RTL freeze, the functional ECO and hand-off.
The misses that sign-off sees stand in `signoff/pending`.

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
