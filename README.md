# Verdite-SCE channel engine

The SCE engine is the scan-test compressed-data channel engine of a tester
SoC on ASAP7 at 1.0 GHz. It expands compressed scan patterns into load data
for 512 scan channels at one shift per clock, compares the returning unload
data against expected data under an X-mask, and sends fails north as 128-bit
records. It is a 4:1 strip of eight hardened slices of 64 channels
(`sce_slice`) under a spine of top logic (`sce_top`), built only from the
yield-approved cell list.

![routed top](runs/030-top-final.png)

The design is not signed off in its present form. Both levels gave SIGNOFF
PASS in a whole `signoff run` before the latest flow change: the slice in
run 025 and the top, built on that slice's views, in run 027, and the
project's own checks passed on the same builds. Since then the scan chains
are stitched again on the clock tree and shift hold is repaired to its own
requirement (run 028), and the ECO stages can reroute a routed database
(run 029). The slice built that way passes every check of a whole sign-off
run except the comparison with run 025's recorded figures (run 028). The
top has not had a whole sign-off run on it, and `make signoff` has not yet
run as one command from a clean checkout.

## Targets

Figures name the run that made them (bench runs by their plusargs, flow
runs by their record in `runs/`). Timing before detailed routing is on
placement or global-route parasitics, so it is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| shift rate, workload | 1000 per 1000 clocks | 1000 | bench `test=workload` |
| literal-only rate | about 333 | 332 | bench `test=literal` |
| halt on fail | at most 10 clocks | 6 | bench `test=halt` |
| setup at SS, slice | WNS >= 0, both modes | +36.2 ps (func), +5,455 ps (shift), sign-off | runs 025 |
| hold at SS and FF, slice | >= 0, both modes | +9.1 ps at FF, +37.8 ps at SS, sign-off | runs 025 |
| setup at SS, top | WNS >= 0, both modes | +28.6 ps (func), +552.2 ps (shift), sign-off | runs 027 |
| hold at SS and FF, top | >= 0, both modes | +9.8 ps at FF, +40.4 ps at SS, sign-off | runs 027 |
| flat timing across the hierarchy | >= 0, both modes and corners | pass: setup +21.6 ps and hold +30.7 ps at SS (func), hold +9.1 ps at FF in both modes | runs 025, 027 |
| detailed routing | no violation | slice 0; top 0 | runs 025, 027 |
| DRC (ASAP7 deck) | no class beyond a stock block's | 0 at both levels (slice 36 of 144 windows, top 256 of 1,278) | runs 025, 027 |
| cells off the list | 0 | 0 in the final netlists of both levels | runs 025, 027 |
| SLVT share | at most 25% per level | slice 0.2%, top 0.1% (final netlists) | runs 025, 027 |
| clock slew | at most 60 ps | slice 25.5 ps (82.3 ps on the SRAM leaves in run 013); top 20.8 ps | runs 025, 027 |
| slice cells | 35,250 planned (specification, Slice size), 54,000 ceiling | 35,250 at synthesis, 41,545 routed | runs 028, 025 |
| top cells (own) | 14,000 planned, 28,000 ceiling | 14,413 at synthesis, 20,483 routed | runs 027 |
| channels between slices | at most 12 um | 6.048 um | runs 015, 022 |
| static IR drop | 2% per rail, shared 1% slice and 1% top | slice 0.84% (VDD) and 0.78% (VSS); top 0.70% (VDD) and 0.48% (VSS) | runs 025, 027 |
| coverage | 90% of lines and branches | slice 100% and 99.5%, top 100% and 99.7% | CI |
| mutants | 85% all, 70% control | slice 96.7% (29 of 30) and 100% (20 of 20); top 100% (30 of 30) and 90% (18 of 20); the three survivors change nothing that the specification states (`doc/checks.rst`) | `signoff run --only mutants` on the bench of commit 2272322 |

Both levels are routed to GDS by make. The slice of run 025 gives SIGNOFF
PASS in a whole run. Its clock tree stage gives each SRAM a leaf buffer and
buffers every input that hold repair leaves on logic, and its ECO stage
found nothing to repair. Make then built the top on run 025's views. Its
first build (run 026) left one spine buffer at 0.3284 ns of slew against
0.32 ns, which the ECO stage now removes by upsizing drivers on extracted
slew (run 027). Run 027's whole sign-off gives SIGNOFF PASS, and flat
timing, scan shift, the off-list and Vt reports pass on it. The DRC deck
checks a drawn sample of windows at each level (36 of 144 and 256 of
1,278). Slack on
the top rests on the slice's Liberty views and on a typical-only SRAM
model, so it is an estimate. Flat timing of both netlists with each
level's SPEF is the project's own check.

## RTL freeze

The RTL is frozen from this pass on, together with the slice outline
(82.512 x 151.200 um, from 46% starting utilization) and the 4:1 top
outline (704.160 x 176.040 um) that it gives. A later change to `rtl/`, to
either outline or to the slice's pin order needs a reason from a report, a
review or a failing test, named in its commit message. In this pass the
slice's north pins were moved clear of the SRAM columns (runs 009), the
slice's pins clear of its M5 straps (runs 013) and the top's edge ports
clear of its M7 strap pairs (runs 014, 015). These are floorplan changes
and leave both outlines as they were.

## Use

The project needs the machine's tools: `signoff` (the sign-off command),
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and the ASAP7 kit.

The test command is `make test`. It runs `signoff run --only lock,design,bench`
and coverage on the slice and on the top, with mutants at the top, one run
after another. CI (`.ci/run`) starts those five runs side by side, together
with the model's self-test, the slice flow through placement followed by
its early check and the floorplan check, and the top's synthesis followed by
its early check. Each step keeps its log in `build/ci/` and prints its time.
A trial of `.ci/run` on a clean clone took 895 s (longest step: the top's
mutants, 891 s), with other jobs using part of the machine's 15 cores.

Other targets: `make cases` writes the bench's cases from the reference
model; `make slice-views` and `make top-final` run each level's flow (the
stages in between have targets of their own, such as `slice-place`);
`make scan-shift`, `make four-state` and `make flat-timing` run the own
checks listed in `doc/checks.rst`; `make signoff` builds both levels to GDS
and runs the whole sign-off of every level with those checks. It runs the
slice's sign-off and checks while the top is built, writes each part's
result and time to `build/signoff/status/`, and prints a table of them at
the end. `build/` may be a link to a cache folder.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top testbench and the SRAM and clock-gate models |
| `model/` | reference model and case generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC of each level by mode |
| `flow/` | cell-list script, synthesis settings and the own Tcl stages |
| `scripts/` | own checks: off-list and Vt-mix reports, floorplan check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, floorplan, constraints, review, integration |
| `runs/` | run table and records |
