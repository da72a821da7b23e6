# Verdite-SCE channel engine

The SCE engine is the scan-test compressed-data channel engine of a tester
SoC on ASAP7 at 1.0 GHz. It expands compressed scan patterns into load data
for 512 scan channels at one shift per clock, compares the returning unload
data against expected data under an X-mask, and sends fails north as 128-bit
records. It is a 4:1 strip of eight hardened slices of 64 channels
(`sce_slice`) under a spine of top logic (`sce_top`), built only from the
yield-approved cell list.

![routed top](runs/050-top-final.png)

The sources hold change 1.1, a compare disable for each logical chain
(`DISABLE_LO` and `DISABLE_HI`, see `doc/interface.rst`), and the mends of
three RTL defects found against the specification (`doc/design_review.rst`,
rows D1 to D3). Both levels are laid out from these sources, from synthesis
on, in the outlines of release 1.0. Run 050 is the `make signoff` of the
current flow from an empty build (its record gives the commits, times and
every figure). The slice gives SIGNOFF PASS (28 passed, setup +25.7 ps,
hold +6.3 ps, the lock compared). The top gives SIGNOFF PASS on the layout of
its ECO stage run again (29 passed, setup +13.3 ps, hold +8.0 ps at FF, the
lock compared). Within `make signoff` the slice's sign-off failed on a
stale pending row and the top's was killed when the machine ran out of
memory; both ran again alone, and the top's ECO stage was changed twice
and run again by `make top-final` before its sign-off passed. Flat timing
passes on the final layout (setup
+14.8 ps at SS, hold +3.5 ps at FF in `shift`). The model check fails on one
row: the `lane` outputs of slice 3 read 7.3 ps more setup slack on the
slice's model than flat timing, against a tolerance of 5 ps. Each miss
stands in `signoff/pending`, and the open items are in the integration
notes (`doc/integration.rst`, section Open items).

**Release 1.0** (tag `v1.0`) is made from run 036, the `make signoff` of
commit 0a12e08 from a clean checkout (4 h 24 min). `signoff run --release`
on run 036's build gives SIGNOFF PASS for `sce_slice` (29 passed, 1,604 s)
and for `sce_top` (30 passed, 2,973 s), with the locked limits compared
and the figures equal to run 036's. The release notes
(`doc/release.rst`) list the hand-off's 25 files, the signing-off run, the
known limitations and the open items.

Change 1.1 was first made as a functional ECO on the 1.0 layout: one `make
signoff` from a clean checkout of fba0f55 (run 039, 4 h 59 min) gave
SIGNOFF PASS for both levels with 349 cells added to the slice and no 1.0
cell moved or removed. That release was not made, and the current layout
no longer needs the ECO (section Use).

## Targets

The table gives the figures of run 050, the `make signoff` of the current
flow from an empty build, in which both levels give SIGNOFF PASS (its record
gives the commits and the stages that ran again). Figures name the run that
made them (bench runs by their plusargs, flow runs by their record in
`runs/`). The figures of release 1.0 (run 036) are in the release notes.

| target | limit | measured | run |
|---|---|---|---|
| shift rate, workload | 1000 per 1000 clocks | 1000 | bench `test=workload`, run 050 |
| literal-only rate | about 333 | 332 | bench `test=literal`, run 050 |
| halt on fail | at most 10 clocks | 6 | bench `test=halt`, run 050 |
| setup at SS, slice | WNS >= 0, both modes | +25.7 ps (func), +5,446.1 ps (shift), sign-off | run 050 |
| hold at SS and FF, slice | >= 0, both modes | +6.3 ps at FF, +23.0 ps at SS, sign-off | run 050 |
| setup at SS, top | WNS >= 0, both modes | +13.3 ps (func), +567.7 ps (shift), sign-off on the slice's model | run 050 |
| hold at SS and FF, top | >= 0, both modes | +8.0 ps at FF, +35.8 ps at SS, sign-off on the slice's model | run 050 |
| flat timing across the hierarchy | >= 0, both modes and corners | pass: setup +14.8 ps at SS, hold +6.3 ps (func) and +3.5 ps (shift) at FF | run 050 |
| detailed routing | no violation | slice 0; top 0 | run 050 |
| DRC (ASAP7 deck) | no class beyond a stock block's | slice 0 (36 of 144 windows); top 0 (256 of 1,278 windows) | run 050 |
| cells off the list | 0 | 0 in the final netlists of both levels | run 050 |
| SLVT share | at most 25% per level | slice 0.2%, top 0.5% (final netlists) | run 050 |
| clock slew | at most 60 ps | slice 27.1 ps; top 24.7 ps | run 050 |
| slice cells | 35,250 planned (specification, Slice size), 54,000 ceiling | 35,407 at synthesis, 38,809 placed | run 050 |
| top cells (own) | 14,000 planned, 28,000 ceiling | 14,418 at synthesis, 21,664 placed | run 050 |
| channels between slices | at most 12 um | 6.048 um | runs 015, 022 |
| static IR drop | 2% per rail, shared 1% slice and 1% top | slice 0.83%, top 0.70% (worst rail) | run 050 |
| coverage | 90% of lines and branches | slice 100% and 99.55%, top 100% and 99.7% | run 050 |
| mutants | 85% all, 70% control | slice 96.7% (29 of 30) and 95% (19 of 20); top 100% (30 of 30) and 90% (18 of 20); the survivors change nothing that the specification states (`doc/checks.rst`) | run 050 |

Slack at the top rests on the slice's Liberty model. The model check of
run 050 times the routed top with the model and flat with both netlists and
SPEF, with the port budgets counted from the clock source. It fails on one
row: the `lane` outputs of slice 3 read 7.3 ps more setup slack on the
model than flat at SS, against its tolerance of 5 ps; every other group
agrees within 3.1 ps at SS setup and FF hold. Flat timing is part of `make
signoff` and passes. The SRAM has a typical-only model, and DRC checks a
drawn sample of windows at each level.

## RTL freeze

The RTL is frozen from this pass on, together with the slice outline
(82.512 x 151.200 um, from 46% starting utilization) and the 4:1 top
outline (704.160 x 176.040 um) that it gives. A later change to `rtl/`, to
either outline or to the slice's pin order needs a reason from a report, a
review or a failing test, named in its commit message. In this pass the
slice's north pins were moved clear of the SRAM columns (runs 009), the
slice's pins clear of its M5 straps (runs 013) and the top's edge ports
clear of its M7 strap pairs (runs 014, 015). These are floorplan changes
and leave both outlines as they were. Since release 1.0 the RTL changed
twice: change 1.1 added the compare disable, and three defects found
against the specification were mended (`doc/design_review.rst`, rows D1 to
D3). Both outlines and the slice's pin order stayed, and the floorplan
stage now sets the slice outline instead of deriving it (run 040).

## Use

The project needs the machine's tools: `signoff` (the sign-off command),
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and the ASAP7 kit.

The test command is `make test`. It runs `signoff run --only lock,design,bench`
and coverage on the slice and on the top, and mutants at the top, one run
after another. CI (`.ci/run`) starts those five runs side by side, together
with the model's self-tests, the slice flow through placement followed by
its early check and the floorplan check, and the top's synthesis followed by
its early check. Each step keeps its log in `build/ci/` and prints its time.
A trial of `.ci/run` with an empty `HOME` on a clean clone of commit
570fd2c passed in 688 s (longest step: the top's mutants, 685 s).

`make signoff` builds both levels from the sources to GDS and runs the
sign-off of every level with the own checks. It runs the slice's sign-off
and checks while the top is built on the slice's views, writes each part's
result and time to `build/signoff/status/`, and prints a table of them at
the end. `SIGNOFF_RECORD=--record` renews `runs/signoff.csv`. `make handoff
HANDOFF_RUN=NAME` writes the hand-off views of both levels (GDS, LEF,
Liberty, netlists with and without supply pins, SPEF, SDC, the cell list
and the cell reports) to `build/handoff/` with a manifest. Other targets:
`make cases` writes the bench's cases from the reference model; `make
slice-views` and `make top-final` run each level's flow (the stages in
between have targets of their own, such as `slice-place`); `make
scan-shift`, `make four-state` and `make flat-timing` run the own checks
listed in `doc/checks.rst`, and `scripts/model_check.sh` compares the
slice's timing model with flat timing. `build/` may be a link to a cache
folder.

Release 1.0 is rebuilt by the same targets at its tag, `v1.0`. The layout
change of change 1.1 on the 1.0 databases (`eco/`: the RTL, model and
testbench patch, the slice change and timing stages, their make rules and
the chain-growth check, with `signoff/sce_slice_eco.toml`,
`signoff/sce_top_eco.toml` and their `designs/` files) is outside the
build and CI now, since the current layout is made from sources that hold
the change. Those files run at commit 68c3608, where `make signoff`
builds 1.0 and applies the change.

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
| `doc/` | specification, interface, floorplan, constraints, review, integration, release notes |
| `eco/` | the layout change of change 1.1 on the 1.0 databases, outside the build (runs at 68c3608) |
| `runs/` | run table and records |
