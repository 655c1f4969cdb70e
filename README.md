# Hippocampus-MDP slice

`mdp_slice` is one 128-bit column of the INT8 multi-vector dot-product
engine in the server processor's matrix unit. Four slices abut west to east
to form a unit, and the chip holds 64 of them. A slice takes commands from
the west and operands from the north, sums four signed or unsigned INT8
products per 32-bit lane into INT32 accumulator rows held in eight 64x64
two-port SRAMs, and returns rows and queue credits to the north. It issues one
four-vector group (64 multiplies, 16 accumulations) per cycle at 1.0625 GHz
(941 ps) on ASAP7. The command stream and the L2 fill-return bus pass through
with one register stage. A second hard macro of the same function, the
1.1875 GHz grade (842 ps), has the same outline, pins and abstract, so the
chip can place either grade in the same slots.

![routed slice](doc/images/mdp_slice_routed.png)

## Release 1.2

Release 1.2 adds the 1.1875 GHz speed grade, `mdp_slice_fast`, for the
chip's faster part. It implements the release 1.1 function and RTL,
synthesized and laid out anew at 842 ps in release 1.0's outline, with
release 1.0's pins and abstract. The standard grade (releases 1.0 and 1.1)
is unchanged and rebuilds byte for byte.

- The grade's design description, constraints, layout settings and views
  are in `fast/`, and its sign-off configuration is
  `signoff/mdp_slice_fast.toml` with the locked fast limits. Its port
  budgets are the standard grade's shares of the period (west in 55%, east
  out 45%, north in 50% and out 45%), computed from the period.
- The trial (run r23) ranked the 1.1 layout's path groups by the gain each
  needs at 842 ps (85 to 88 ps for the E3 multiply and the E4 dot sum, 77 ps
  for the accumulator loop) and then synthesized the 1.1 RTL at 842 ps with
  the threshold mix free. That first lever met both aims for 74 um2 at
  placement, so no RTL patch and no other lever was needed.
- Hold buffers in the SRAM channels serve SRAM inputs or the channel's own
  accumulator cells only; the flow moves any other out after each hold
  repair (set for the fast grade).
- The configuration's frozen table holds ports, pins, pin order and outline
  to the rebuilt 1.1 layout, and `make check-fast-views` holds the abstract
  to release 1.0's line for line and the pin table column by column, with
  the fast grade's func budgets.
- Picture of the fast layout: [doc/images/mdp_slice_fast.png](doc/images/mdp_slice_fast.png).

`make signoff` rebuilds and signs off both grades: the standard grade as
released (the 1.0 start hash, the 1.1 ECO at the release bars, its own
checks), then the fast grade in full (`make signoff-fast`: the layout, the
sign-off command at the release bars, the routed netlist proved equal to the
RTL, and every own check on the fast layout). Run r24 (the sign-off command
with `--record` on the fast layout of f630906) gave SIGNOFF PASS for
`mdp_slice_fast` with 31 checks, and every own check passed.

Release 1.2 is commit 7ce06be, and both grades are signed off: `make
signoff` from a clean checkout of it (run r25), beside the locked limits,
held the rebuilt 1.0 layout to its hash, gave SIGNOFF PASS for the 1.1 ECO
configuration (32 checks) and for `mdp_slice_fast` (32 checks, its record
held against r24), both with `--release`, rebuilt the fast layout byte for
byte as in r24, proved the routed fast netlist equal to the RTL, and passed
every own check of both grades, with exit 0 in 106 minutes. The commits
after it add the run record, change documents, make synthesis stop at a
constraint file that it cannot read (the three netlists unchanged), share
one SPEF lookup between two planted faults (damaged files unchanged), and
drop a second synthesis prerequisite of the fast sign-off target.

## Release 1.1

Release 1.1 adds issue control: configuration register 3, reserved in 1.0,
holds a pairing-disable bit (bit 0, reset 0), with which the controller makes
every two-vector group issue alone. The change came after release 1.0 had
gone to chip integration, so it is a functional ECO on the 1.0 routed
database, not a new layout:

- The 1.0 RTL, model, bench, flow scripts and sign-off configuration keep
  their 1.0 text, so `make gds` still rebuilds the 1.0 layout byte for byte
  (`make eco-start` holds its DEF to the hash of a rebuild at 3cc5957). The
  RTL, model and bench changes are patches in `eco/`, which `make eco-src`
  applies to a copy in `build/eco/src`. Since release 1.2 the shared flow
  scripts and make rules also take the fast grade's settings, with defaults
  under which the 1.0 and 1.1 layouts still rebuild byte for byte (r24,
  r25).
- The ECO stage (`flow/eco_change.tcl`, `make eco-layout`) adds seven cells
  (the issue-control flop and six gates), removes, moves and resizes none,
  and routes 18 nets again on M1 to M4. The flop joins scan chain 9 (now 428
  flops, output true) and hangs on the nearest leaf of the ungated clock
  tree. Its picture, with each new cell framed, is
  [doc/images/mdp_slice_eco.png](doc/images/mdp_slice_eco.png) (close-up:
  [doc/images/mdp_slice_eco_close.png](doc/images/mdp_slice_eco_close.png)).
- The ECO has its own sign-off configuration
  (`signoff/mdp_slice_eco.toml`, same locked limits) with a frozen table on
  the 1.0 layout and goals on the ECO's counts, and its own views in
  `eco/views/`. The abstract and pin table equal 1.0's below their
  generated-by line.

Release 1.1 is commit bbf34ed, and it is signed off: `make signoff` from a
clean checkout of it (run r20) held the rebuilt 1.0 layout to its hash,
applied the ECO, gave SIGNOFF PASS for the ECO configuration at the release
bars (`--release`, 32 checks, with the frozen check, the goals on the ECO's
counts, nine planted faults caught and the record held), passed every own
check on the ECO layout and held the 1.0 views to their rebuild, with exit 0
in 46 minutes. A first attempt at aad4030 stopped in the build, because the
patched RTL's synthesis rule made make call itself (mended in tools/).
Later commits add the flat timing check of two abutted slices (r22), mend the ECO stage's repair round, which never opened on this change (r19), and change documents; the layouts and the committed views are unchanged. The ECO's
development run r19 had passed every check but one goal that the
configuration wrongly repeated (mended before the release).

Release notes for both releases: [doc/release_notes.rst](doc/release_notes.rst).
To rebuild release 1.0 exactly, check out commit 3cc5957 and run `make gds`.
An older release commit rebuilds its layout with `make gds` (and 1.1's ECO
with `make eco-layout`), but its sign-off is run again from the current
commit, where the 1.0 and 1.1 configurations stay as released: the lock now
also holds the fast grade's limits (`signoff/mdp_slice_fast.limits.toml`),
which the older commits lack, so their own lock check no longer passes.

## Targets and results

Fast grade figures come from run r24 (the sign-off command with `--record`
on the fast layout of f630906, DEF sha256 4799a142..., and every own check
on it), and run r25 gave the same figures from a clean checkout of the
release commit 7ce06be, on a byte-identical layout. Release 1.1 figures come from run r19 (the sign-off command with
`--record` on the ECO layout of 97298cf, and the ECO's own checks), and run
r20 gave the same figures from a clean checkout of the release commit
bbf34ed, on a byte-identical ECO layout. Release 1.0 figures come from r16
and r17. Runs are listed in [runs/README.rst](runs/README.rst).

The fast grade's locked limits are the standard grade's but for the period
(842 ps) and the func port budgets, which are shares of the period.

| target | fast grade (842 ps) | run |
|---|---|---|
| setup, `func` at 842 ps, SS, 5% OCV, 28 ps uncertainty (limit >= 0, aim +20 ps) | +32.9 ps | r24, r25 |
| hold, `func`, FF, 10 ps uncertainty (limit >= 0, aim +10 ps) | +11.6 ps | r24, r25 |
| setup and hold, `shift` at 4.0 ns, SS and FF | +1,532 ps, +11.6 ps | r24 |
| hold into the SRAM inputs, FF | +15.9 ps | r24 |
| port budgets: west in 463.1 ps, east out 378.9 ps, north in 421.0 ps and out 378.9 ps | met (sdc and slack checks) | r24 |
| throughput, four-vector groups per 1,000 cycles (limit >= 990) | 1000 | r24 (bench) |
| frozen against the 1.1 layout: ports, pins, pin order, outline | 4 of 4 pass | r24 |
| abstract and pin table against release 1.0 (func budgets the grade's own) | equal, 15 of 15 items | r24 (own check) |
| die area, frozen outline (13,478 to 13,479 um2) | 13,478.7 um2 | r24 |
| utilization at placement (floorplan check, 53% -1.5/+4 points) | 55.9% (1.0: 55.3%) | r23, r24 |
| clock insertion delay and skew at SS, SRAM pins included (<= 350 ps, <= 80 ps) | 149.2 to 219.1 ps, 69.9 ps | r24 (own check) |
| static IR drop per rail (<= 3%) | VDD 1.31%, VSS 1.29% | r24 |
| SLVT share of cells (<= 32%) | 6.5% | r24 (own check) |
| Liberty port arcs against the extracted macro, SS/TT/FF (<= 10 ps) | 1.1 ps worst | r24 (own check) |
| two abutted slices, models, every corner | setup +278.8 ps, hold +104.4 ps | r24 (own check) |
| two abutted slices, flat from the netlist and SPEF, router's timer | setup +4.5 ps at SS, hold +11.8 ps at FF | r24 (own check) |
| DRC, LVS, routing | 0 violations; eight DRC draws of 36 windows each, 124 of 153 windows together | r24, r25 |
| size | 31,245 cells after synthesis (limit 60,000) | r24 |
| power at TT, bench workload | 96.9 mW (SRAMs 64.3 mW), standard grade 87.5 mW | r24 |
| coverage, mutants | 100%; 29 of 30 and 19 of 20 | r24 |

The standard grade:

| target | limit | 1.1 (ECO) | 1.0 | run |
|---|---|---|---|---|
| setup, `func` at 941 ps, SS, 5% OCV, 28 ps uncertainty | >= 0 (aim +20 ps) | +31.5 ps | +31.5 ps | r19, r20 |
| hold, `func`, FF, 10 ps uncertainty | >= 0 (aim +10 ps) | +11.9 ps | +12.5 ps | r19, r20 |
| setup and hold, `shift` at 4.0 ns, SS and FF | >= 0 | +1,532 ps, +11.9 ps | +1,531 ps, +12.5 ps | r19, r20 |
| throughput, four-vector groups per 1,000 cycles, 8 credits, registered count | >= 990 | 1000 | 1000 | r19, r20 (bench) |
| pairable two-vector groups per 1,000 cycles, pairing disabled and enabled | | 1000 and 1000 | | r19, r20 (bench) |
| ECO: cells added, removed, moved, resized | 7 to 11, 0, 0, recorded | 7, 0, 0, 0 | | r19, r20 |
| ECO: nets routed again | 18 to 26 | 18 (M1 to M4) | | r19, r20 |
| frozen: ports, pins, pin order, outline, placement, clock tree | unchanged but the new sink | 7 of 7 pass | | r19, r20 |
| die area, frozen outline | 13,478 to 13,479 um2 | 13,478.7 um2 (164.214 x 82.080 um) | same | r19, r20 |
| clock insertion delay at SS, SRAM pins included | <= 350 ps | 149.4 to 211.2 ps | same | r19, r20 (own check) |
| clock skew at SS, SRAM pins included, derates counted | <= 80 ps | 61.8 ps | same | r19, r20 (own check) |
| static IR drop per rail, 1.5 mW per SRAM | <= 3% | VDD 1.25%, VSS 1.23% | same | r19, r20 |
| SLVT share of cells | <= 32% | 6.4% | same | r19, r20 (own check) |
| Liberty port arcs against the extracted macro, SS/TT/FF | <= 10 ps | 1.1 ps worst | same | r19, r20 (own check) |
| two abutted slices, east to west, models only, every corner | >= 0 | setup +364.7 ps, hold +107.6 ps | same | r19, r20 (own check) |
| two abutted slices, flat from the ECO netlist and SPEF, router's timer | >= 0 | setup +18.7 ps at SS, hold +13.0 ps at FF | | r22 (own check) |
| abstract and pin table against release 1.0 | equal below line 1 | equal | | r19, r20 (own check) |
| hand-off views as the chip reads them | | 62 items pass | 59 items | r19, r20 (own check) |
| DRC, LVS, routing | clean | 0 violations (the kit has no antenna rules) | same | r19, r20 |
| size | about 30,000 cells at 16 lanes (limit 60,000) | 30,302 cells after synthesis of the patched RTL; the layout holds 1.0's cells and 7 more | 30,192 | r19, r20 |
| power at TT, bench workload | | 87.5 mW (SRAMs 58.9 mW) | same | r19, r20 |
| coverage, mutants | | 100% lines and branches; 29 of 30 and 19 of 20 caught (a second draw: 30 of 30 and 18 of 20, r21) | same | r19, r21 |

Every figure that depends on the SRAMs rests on the kit's typical-only SRAM
model with a 10% derate, and is an estimate.

## Status

RTL and outline are frozen at commit `6a9bfa3` (die 164.214 x 82.080 um),
and `rtl/` is held by the lock. Release 1.1's one RTL change is the patch
`eco/rtl.patch`, whose reason is the specification's change (register 3).

Closed:

- Release 1.0 (commit 3cc5957, run r17) and release 1.1 (commit bbf34ed, the ECO, runs r19 and r20).
- Release 1.2 (commit 7ce06be, run r25) with the 1.1875 GHz grade: SIGNOFF
  PASS of `mdp_slice_fast` at the release bars with every own check passing
  (r24, r25), its views committed in `fast/views/`, its
  integration section, and the speed grade's review findings S1 to S8, each
  with its covering test or run.
- Full-size RTL, reference model and testbench: eleven bench runs pass on the
  1.1 copy (ten on 1.0), with 100% line and branch coverage; 29 of 30
  mutants and 19 of 20 control mutants are caught on both.
- The plan's review findings R1 to R14 and the change's findings C1 to C5,
  each with its covering run ([doc/design_review.rst](doc/design_review.rst)).
- Floorplan, power grid, scan (sixteen chains), clock tree, routing, ECO and
  GDS from `make gds`; the 1.1 ECO from `make eco-layout`; hand-off views
  from `make handoff` and `make eco-handoff`, committed in `views/` (1.0)
  and `eco/views/` (1.1) and held to the rebuilt ones.
- Every sign-off check in both modes at SS, TT and FF on the ECO layout,
  with the frozen check against the 1.0 layout, and every own check on the
  ECO layout (`make eco-project-checks`, listed in [doc/checks.rst](doc/checks.rst)).
- Nine planted faults in the ECO configuration (the ignored pairing bit for
  the bench, and damaged ECO results for each own check and view check),
  and twelve in the 1.0 configuration.
- Integration notes for the chip team, with register 3, the rule for
  targeted writes and the 1.1 chain table
  ([doc/integration.rst](doc/integration.rst)).

Open, and weaknesses that the checks pass with little margin:

- The fast grade's flat timing of two abutted slices reads setup inside the
  pair +4.5 ps at SS on the router's timer, 21 ps below the slice alone.
  On the worst path the router's timer gives the adder cells larger delays
  inside the pair at equal slew and load, and OpenSTA on the same pair gives
  +44.4 ps (tools/README.rst, Known differences), so the gap is the timer's;
  the check passes, and sign-off times the slice with OpenROAD.
- The fast grade's hold margin at FF is +11.6 ps against the aim of +10 ps,
  on a scan link inside an accumulator register.
- In the fast grade the sign-off command's RTL check leaves 1,331 of 22,147
  compare points (E3 product registers among them) to random runs; the
  equivalence check of the flow proves the routed netlist equal to the RTL.
- Hold buffers of the accumulators, which stand in the SRAM channels, stay
  beside them in the fast grade (789 buffers); only those of other cells are
  moved out, a reading of the plan's rule that keeps those nets short.

- The SRAM's timing and power views are typical only; every figure through
  the SRAMs is an estimate with a 10% derate.
- DRC runs on 36 of the die's 153 windows, as the sign-off command samples
  them. On the ECO layout eight draws were clean and covered 120 windows
  together, the window of all seven new cells included (r22, read from the
  windows' clips by `scripts/drc_windows.py`); 33 windows were in no draw.
  The 1.0 draws' coverage was not measured. On the fast layout nine draws
  were clean and covered 124 windows (r25); 29 were in no draw. LVS traces
  metal to pins, since the kit has no LVS deck.
- The frozen check leaves fill and decap out and fails an exception that
  matches no change, so the ECO's configuration lists no fill prefix,
  although the change's plan asked for one; fill was taken out and put back
  in a window of 10.3 x 12.1 um (606 and 604 cells).
- Global route leaves 2 gcell edges over an SRAM one track over the router's
  derated capacity; detailed routing is clean (r16).
- The sign-off command's RTL check leaves 241 dot-product registers to
  20,000 random cycles; the equivalence checks prove the ECO netlist equal to
  the resynthesized patched RTL, and the placed 1.0 netlist to the 1.0 RTL.
- The router's timer reads two adder cells about 13 ps slower than
  OpenROAD's once a case analysis is set (tools/README.rst). The flow sets
  no case analysis, and sign-off times with OpenROAD.
- Two mutants survive: one bank's operand clock gate forced open by its
  enable or its override. They change power only, and the bench sees only
  the ports.
- The lane count is sixteen and not a parameter; an eight-lane slice would
  be a derivative with another issue rule.
- Flat timing of two abutted ECO slices from their netlists and SPEF passes
  at SS, TT and FF (r22), but it reads setup inside the pair 6.6 ps worse
  at SS than the slice alone on the router's timer, on adder paths, for a
  reason not found; hold inside the pair equals the slice alone.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It checks the bench, coverage and mutants on the 1.0 RTL and on the patched
1.1 copy, runs synthesis and placement of 1.0, proves the placed netlist
equal to the RTL, runs the early sign-off on the placed design, and holds
the placement to the floorplan and scan targets. Beside it, the fast grade's
lock, design and bench, its synthesis and placement, the equivalence of its
placed netlist, its early sign-off and its floorplan check run in a second
line (coverage and mutants of the fast grade run only where a patch of its
own makes its RTL differ from 1.1's). It took 594 s from a clean clone of
f70b8cc with the machine otherwise idle, and 993 s on 950e2a2 beside a full
sign-off run of the fast grade.

| target | what it does |
|---|---|
| `make gds` | release 1.0: synthesis, floorplan, placement, clock tree, routing, ECO, GDS (about 3 minutes) |
| `make eco-layout` | release 1.1: the patched copy, the ECO stage on the 1.0 database, the final stage and GDS (about 1 minute after `make gds`) |
| `make signoff` | the sign-off of both grades from a clean checkout: the 1.0 layout held to its hash, the ECO, the sign-off command on the ECO configuration at the release bars, every own check on the ECO layout, the 1.0 views held to their rebuild; then `make signoff-fast` |
| `make fast-gds` | the fast grade: synthesis at 842 ps, floorplan, placement, clock tree, routing, repair round, GDS (about 6 minutes) |
| `make signoff-fast` | the fast grade alone: its layout, the sign-off command at the release bars, the routed netlist against the RTL, every own check on its layout (`make fast-project-checks`) |
| `make fast-handoff`, `make update-fast-views`, `make check-fast-views` | the fast grade's hand-off views (`build/fast/handoff/`), their copy into `fast/views/`, and the drop-in check against release 1.0's abstract and pin table |
| `make signoff-1.0` | the sign-off of release 1.0 alone, as run r17 ran it |
| `make handoff`, `make eco-handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode and pin table of 1.0 (`build/handoff/`) or 1.1 (`build/eco/handoff/`) |
| `make update-views`, `make update-eco-views` | copy the abstract, the models and the pin table into `views/` or `eco/views/` |
| `make bench`, `make eco-bench` | the bench runs in Verilator on 1.0, or on the patched copy |
| `make project-checks`, `make eco-project-checks` | the project's own checks on the 1.0 or the ECO layout: clock tree, thresholds, port structure, scan shift, Liberty arcs, abutment, views as the chip reads them, reset X check (and, for the ECO, flat timing of two abutted slices and its abstract and pin table against 1.0's) |
| `make eco-picture`, `make eco-layers` | the ECO's picture with its cells framed; the nets and layers whose wiring the ECO changed |

The project needs the machine's `signoff` command, which is its sign-off;
only its SIGNOFF PASS signs the block off. Synthesis, placement and routing,
simulation and equivalence run on the team's tools, whose versions and
roles are listed in [tools/README.rst](tools/README.rst). Open tools
(OpenROAD, KLayout, Verilator) draw the pictures, merge the GDS and run the
sign-off checks. `build/` holds every result and is never committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the Verilog of the slice, one module per file (release 1.0, held by the lock) |
| `sim/` | simulation models of the SRAM and the clock-gate cell |
| `model/` | the reference model and its known-answer run |
| `tb/`, `tests/` | the testbench, the reset X check, the scan shift bench, test cases |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, views, the 1.1 ECO stage and its picture |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of 1.0, of the 1.1 ECO and of the fast grade, locked limits of both grades |
| `views/` | the committed 1.0 hand-off views: abstract LEF, Liberty at SS, TT and FF, pin table (generated by `make update-views`) |
| `eco/` | release 1.1: the RTL, model and bench patches, the design description of the patched copy, the start's hash and the committed 1.1 views (generated by `make update-eco-views`) |
| `fast/` | the 1.1875 GHz grade: design description, constraints, layout settings, check rules and the committed views (generated by `make update-fast-views`) |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
