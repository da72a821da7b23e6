# Verdite-SCE channel engine

The SCE engine is the scan-test compressed-data channel engine of a tester
SoC on ASAP7 at 1.0 GHz. It expands compressed scan patterns into load data
for 512 scan channels at one shift per clock, compares the returning unload
data against expected data under an X-mask, and sends fails north as 128-bit
records. It is a 4:1 strip of eight hardened slices of 64 channels
(`sce_slice`) under a spine of top logic (`sce_top`), built only from the
yield-approved cell list.

![placed top](runs/007-top-place.png)

The design is **not signed off**. Open items stand in `signoff/pending`.

## Targets

Figures name the run that made them (bench runs by their plusargs, flow
runs by their record in `runs/`). Timing before detailed routing is on
placement or global-route parasitics, so it is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| shift rate, workload | 1000 per 1000 clocks | 1000 | bench `test=workload` |
| literal-only rate | about 333 | 332 | bench `test=literal` |
| halt on fail | at most 10 clocks | 6 | bench `test=halt` |
| setup at SS, slice | WNS >= 0 | +12.8 ps after global route | runs 008 |
| hold at SS and FF, slice | >= 0 | +14.7 ps after global route | runs 008 |
| setup at SS, top | WNS >= 0 | +7.6 ps after global route, on stand-in slice views | runs 007 |
| hold at SS and FF, top | >= 0 | +9.8 ps after global route, on stand-in slice views | runs 007 |
| detailed routing | no violation | slice 8,317, top 10,221 when stopped in the first pass | runs 007, 008 |
| cells off the list | 0 | 0 in every netlist built (synthesis and placement, both levels) | runs 001, 002 |
| SLVT share | at most 25% per level | slice 0.2%, top 0.1% after the clock tree | runs 007, 008 |
| slice cells | 27,000 planned, 54,000 ceiling | 35,250 at synthesis (`XBAR_REACH` 32) | runs 003, 008 |
| top cells (own) | 14,000 planned, 28,000 ceiling | 16,083 placed | runs 007 |
| channels between slices | at most 12 um | 6.048 um | runs 007 |
| static IR drop | 1.0% slice, 1.0% top | not analysed | |
| coverage | 90% of lines and branches | slice 100% and 99.5%, top 100% and 99.7% | CI |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | CI |

Neither level is routed clean, so no level has had a whole sign-off run.

## RTL freeze

The RTL is frozen from this pass on, together with the slice outline
(82.512 x 151.200 um, from 46% starting utilization) and the 4:1 top
outline (704.160 x 176.040 um) that it gives. A later change to `rtl/`, to
either outline or to the slice's pin order needs a reason from a report, a
review or a failing test, named in its commit message. The slice's north
pins were moved clear of the SRAM columns in this pass (runs 009); that is
a floorplan change and leaves both outlines as they were.

## Use

The project needs the machine's tools: `signoff` (the sign-off command),
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and the ASAP7 kit.

The test command is `make test`. It runs `signoff run --only lock,design,bench`
on the slice and on the top, with mutants at the top. CI (`.ci/run`) also
runs the model's self-test, the slice flow through placement, the early
constraint check of both levels and the floorplan check.

Other targets: `make cases` writes the bench's cases from the reference
model; `make slice-views` and `make top-final` run each level's flow (the
stages in between have targets of their own, such as `slice-place`);
`make scan-shift`, `make four-state` and `make flat-timing` run the own
checks listed in `doc/checks.rst`; `make signoff` runs the whole sign-off
of every level with those checks. `build/` may be a link to a cache folder.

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
