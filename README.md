# Maizet-PRACH

Maizet-PRACH is an interference-rejecting 5G NR PRACH detector for private-network
small cells on CBRS and unlicensed 5 and 6 GHz carriers. It accumulates the repetitions
of length-139 Zadoff-Chu preambles on four antennas and two occasions, learns the noise
and Wi-Fi interference covariance on empty occasions, whitens every tone vector with a
Cholesky-based factor per 12-tone sub-band, correlates against eight roots with 256-point
inverse DFTs and reports the peaks of each cyclic-shift window. It is one flat ASAP7 block
with 18 SRAMs and an integrated fractional-N PLL that makes its 1.0 GHz core clock.

<img src="runs/layout_r4.png" alt="Routed layout of maizet_prach after its timing ECO, signal metals M2 to M7" width="480">

**Status: release 1.2, commit a83ce78, is the RTL on this branch with its layout
`eco_r4`. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit
gave SIGNOFF PASS under the release bars (run `release_r4`: 30 groups passing,
`record` 19 of 19 against `runs/signoff.csv`, antenna, rebuilt, levels and faults not
applicable, empty `signoff/pending`), passed every own check, and ended with exit
status 0 (run `make_release_r4`, record `runs/36_release_r4.rst`). The layout was
built and first signed off with `--record` in run `signoff_r4` (record
`runs/35_shift_ports_clock_buffers.rst`).**

The RTL here mends four functional defects of release 1.1 (see "RTL freeze and the
changes after it"). Its layout is a new run of the whole flow at the frozen outline:
run `final_r3` routed it with no violation of the router and no overflow, after setup
+0.008 ps and hold +20.0 ps (20 ps margin) on the global route under flow constraints
that now also time the functional data ports against `clk_scan` as the shift mode does
(runs `place_r3`, `grt_r3`). Its timing ECO `eco_r4` puts a `BUFx4f` in front of six
SRAM clock pins whose own `BUFx2` left 69 to 70 ps of slew at TT (the own clock slew
check failed run `eco_r3` there), routes only those twelve nets in a scratch window
with every other wire held, and then swaps threshold voltages and buffers as before.
The command passes on it with setup +3.4 ps at SS, hold +8.8 ps in functional mode and
+6.0 ps in shift mode at FF, DRC and LVS with the kit's deck, gate simulation,
equivalence, `rtl`, crossings, power (115.9 mW) and IR drop (1.32%). The own checks of
`make signoff` are given under "Sign-off and the project's own checks". The picture is
`runs/layout_r4.png`, drawn from the views' GDS of `eco_r4`.

Release 1.1 (commit ec4c1a2) gave SIGNOFF PASS under the release bars in `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit, which ended with exit
status 0 (run `make_release_refresh`, record `runs/33_release_refresh.rst`). It is a
functional ECO on release 1.0's routed database: a front-end reset drops the refresh
measurements that have not been triggered (see Release). Three gates sit in filler
sites, ten nets are routed in a scratch window with every other wire held, and no
placed cell, port, pin or clock-tree cell of release 1.0 moves (`frozen` passes; the
gates are in `runs/layout_refresh.png`).

Release 1.0, commit 8a60e77, has layout `eco_l5`, the ECO of run `final_l2`, which `make
flow-final` built from an empty build folder and routed clean at the frozen outline.
That ECO swaps 515 cells to another threshold voltage of the same footprint and 54
buffers to hold buffers that keep their pins and wires, and moves no placed cell; its
only wire edits are at 22 of those hold buffers, where a pin via moves 4 nm along its M2
wire onto the new pin and an M1 fill closes the notch that this leaves (records
`runs/24_eco_l4.rst` and `runs/25_signoff_eco_l4.rst`). `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit 8a60e77 gave SIGNOFF PASS under
the release bars (run `release_clean`, record `runs/27_release_clean.rst`). The pictures of
both released layouts are in `runs/layout.png` (run `final_l2`).

## Targets and results

The first table gives release 1.1, and the second release 1.2, the mended RTL with
its layout `eco_r4`. The second table names the runs of record 35; release 1.2's
release run `release_r4` and its own checks `own_release_r4` (record 36) measured the
same figures, each equal to those of runs `signoff_r4` and `own_r4`.

Figures come from release 1.1's layout, variant `refresh` (run `refresh_clean`, `make
flow-refresh` on release 1.0's layout `eco_l5`, in `make signoff` from a clean checkout
of commit 68e6222, record 32), and from its release run `release_refresh` and own checks
`own_release_refresh`, both in `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of commit ec4c1a2 (record 33), unless the row names another run. Every figure
of those two runs equals that of runs `signoff_refresh` and `own_refresh` of record 32.
Every figure of the command that release 1.0's run `signoff_eco_l5` also measured is
equal on the two layouts, apart from the wire length (64 um longer) and the synthesis
cell count, which is of release 1.1's RTL (record 32).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock after routing, slow corner | 1.0 GHz, 30 ps setup uncertainty | met: worst setup slack +3.3 ps at SS (-18.98 ps on `final_l2`) | release_refresh |
| Hold, functional mode | 0 | met: +8.2 ps at FF | release_refresh |
| Output hold, shift mode | 0 | met: +3.6 ps at FF, +18.1 ps at TT, +41.7 ps at SS, at `report_data[46]` (-17.4 ps at FF on `eco_l2`) | release_refresh |
| Hold, shift mode | 0 | met: +6.3 ps at FF (-5.6 ps on `eco_l2`) | release_refresh |
| New paths of release 1.1 | 0 | busy registers' D pins: setup +35.1 ps at SS, hold +39.5 ps at FF (flow constraints) | refresh_clean |
| Routing | no marker of the router's checker | met: 0 markers, no open or short (22 `NS Metal` markers on `eco_l3`) | release_refresh |
| Die area (goal) | at most 82,800 um2 | 82,693 um2 (362.448 x 228.150 um) | release_refresh |
| ECO size (goals) | release 1.1: 3 cells added, 10 nets rerouted | 3 cells added, 10 nets rerouted, 6 resized, 0 moved | release_refresh |
| Utilization | 52% at 1.6:1 | 52.7% of the core routed (22,510 um2 cells, 19,744 um2 macros) | final_l2 |
| Slot throughput, one lane (goal) | 80,000 cycles per slot | 46,597 cycles | release_refresh bench |
| Refresh of 24 sub-bands (goal) | 3,000 cycles | 808 cycles | release_refresh bench |
| Cells | 1.5 times the planned cells (size check) | about 128,000 cells at synthesis; size passes | release_refresh |
| SLVT share | at most 35% of cells | 12.6% of 149,766 standard cells (149,763 on release 1.0) | own_release_refresh |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | pass: 98.9% lines, 98.2% branches, 93.3% and 95% of mutants; 3 survivors listed below | release_refresh |
| Core clock tree | 100 ps skew, 500 ps insertion | 90.5 ps skew and 486.9 ps insertion at SS, as on release 1.0 | own_release_refresh |
| Clock slew at register pins | 60 ps at TT | every pin within 60 ps in both modes (55.7 ps) | release_refresh, own_release_refresh |
| Electrical | Liberty's and the SDC's limits | pass | release_refresh |
| Detailed route | no violation | 0 violations after 7 iterations on `final_l2`; 930.6 mm of wire; DRC and LVS pass on `refresh` | final_l2, release_refresh |
| Power at the workload | | 115.4 mW, estimate | release_refresh |
| Static IR drop | under 2% per rail | 1.68% VDD, 1.34% VSS, 0.26% VDDA, 0.68% VSSA (maps `runs/ir_vdd.png`, `runs/ir_vss.png` of `signoff_l2`, the same figures) | release_refresh |

| Target | Limit | Release 1.2, layout `eco_r4` | Run |
|---|---|---|---|
| Bench, coverage, mutants | 18 runs pass; 90% lines and branches; 85% and 70% of mutants | pass: 99.2% lines, 98.5% branches, 93.3% and 95% of mutants; survivors 27, 29 and 95, as on release 1.1 | signoff_r4 |
| Slot throughput, one lane (goal) | 80,000 cycles per slot | 46,597 cycles | signoff_r4 |
| Refresh of 24 sub-bands (goal) | 3,000 cycles | 808 cycles | signoff_r4 |
| Cells | 1.5 times the planned cells (size check) | 131,377 at synthesis, 124,093 with buffers and ties aside; size passes | signoff_r4 |
| Core clock after routing, slow corner | 1.0 GHz, 30 ps setup uncertainty | met: +3.4 ps at SS (-64.1 ps on the routed base before the ECO's swaps) | signoff_r4 |
| Hold, functional mode | 0 | met: +8.8 ps at FF | signoff_r4 |
| Hold, shift mode, output hold among it | 0 | met: +6.0 ps at FF, +15.5 ps at TT, +20.4 ps at SS (about -14.8 ps expected on `eco_r2` before the flow constraints' mend) | signoff_r4 |
| Global route | no overflow | 0 overflow, 1,224.3 mm; setup +0.008 ps, hold +20.0 ps after repair (flow SDC) | grt_r3 |
| Routing | no marker of the router's checker | met: 0 markers; 0 violations after 7 iterations, 965.5 mm of wire | final_r3, signoff_r4 |
| Die area (goal) | at most 82,800 um2 | 82,693 um2 (362.448 x 228.150 um) | signoff_r4 |
| ECO size | no goal for this layout | 6 cells added, 12 nets rerouted, 336 resized, 0 moved | signoff_r4 |
| Utilization | 52% at 1.6:1 | 53.4% of the core (22,743 um2 cells, 19,744 um2 macros) | signoff_r4 |
| SLVT share | at most 35% of cells | 12.2% of 153,686 standard cells | own_r4 |
| Core clock tree | 100 ps skew, 500 ps insertion | 89.0 ps skew and 499.2 ps insertion at SS, 58.1 ps and 300.3 ps at FF | own_r4 |
| Clock slew at register and macro pins | 60 ps at TT | 55.5 ps in both modes (70.0 ps at six SRAM pins on `eco_r3`) | own_r4 |
| Electrical, DRC, LVS | Liberty's and the SDC's limits; the kit's deck | pass | signoff_r4 |
| Power at the workload | | 115.9 mW, estimate | signoff_r4 |
| Static IR drop | under 2% per rail | 1.05% VDD, 1.32% VSS, 0.26% VDDA, 0.68% VSSA | signoff_r4 |

The run names are rows of `runs/runs.csv`, each with a record in `runs/`, and the
figures of the sign-off runs are in `runs/signoff.csv`. SRAM timing comes from the
fakeram views, which exist at one corner only, so every timing figure that involves an
SRAM is an estimate, and so are the macros' share of the power and the IR drop.

## What is closed and what is open

Closed on release 1.1 (layout `refresh`): run `release_refresh` gave SIGNOFF PASS under
the release bars, 30 groups passing (`record` among them, 19 of 19 against
`runs/signoff.csv`) and antenna, rebuilt, levels and faults not applicable, with no
pending row that applies to its configuration. Among them:

- Function: lock, design, bench (18 runs, `refresh_reset` among them), coverage and
  mutants pass on release 1.1's RTL (the frozen RTL with `eco/rtl.patch` and
  `eco/refresh_reset.patch`), and the goals for slot throughput, refresh time and die
  area.
- Logic: gate simulation of the synthesized and final netlists, equivalence of the
  final netlist with the synthesis of release 1.1's RTL, the register-by-register
  comparison with that RTL (`rtl`), structure, crossings, size, and the frozen table
  against release 1.0's layout (ports, pins, pin order, outline, placement and clock
  tree) with the goals of 3 added cells and 10 rerouted nets.
- Layout: placement, macros, grid, routing (no marker of the router's checker, no open
  and no short) and, with the kit's deck, DRC and LVS.
- Timing: every item of `slack` in both modes at SS, TT and FF (functional setup and
  hold, shift-mode hold and output hold), parasitics, corners, clocks, electrical,
  sdc, constrained and exceptions.
- Power passes at 115.4 mW, and static IR drop (`ir`) at 1.68% on VDD and 1.34% on VSS
  against 2%, and 0.26% and 0.68% on the PLL's pair.
- Own checks: four-state (release 1.1's RTL and the netlist), scan shift of all eight
  chains, floorplan, reset-crossing bounds, the clock tree and the clock slew at TT, the
  view read-back with its bad cases, the south pin order with its bad case, and the
  ECO's route check with its five bad cases (run `own_release_refresh`).

Open for release 1.1: nothing that its configuration judges, but it has the four
functional defects that the mended RTL removes (integration guide, "Open items"). Its
layout was last built in full by run `refresh_clean` (commit 68e6222, record 32); the
release run at commit ec4c1a2 took it by its stamp. No `make signoff` of release 1.1
from an empty build folder has been run.

Release 1.0 misses the bench run `refresh_reset`, which was added after its sign-off;
at commit ec4c1a2 that miss and the coverage and mutants that it stops stand in
`signoff/pending` for its configuration.

Closed on the mended RTL (layout `eco_r4`): run `signoff_r4`, `make signoff` with
`--record` at commit 4c49ddc, gave SIGNOFF PASS with the same 29 groups passing as
release 1.1's run apart from `record`, which `--record` writes and does not compare:
lock, design, bench (18 runs), coverage, mutants, size, structure, equivalence with
the synthesis of `rtl/`, `rtl`, gate simulation, crossings, the frozen table against
the base layout (ports, logic, placement, pins, pin order, outline), placement,
macros, grid, routing, DRC and LVS with the kit's deck, every item of `slack` in both
modes at SS, TT and FF, parasitics, corners, clocks, electrical, sdc, constrained,
exceptions, power, IR drop and the goals. `signoff/pending` is empty.

Closed on release 1.2 (commit a83ce78, layout `eco_r4`): run `release_r4`, `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout, gave SIGNOFF PASS under the
release bars with the 29 groups above and `record` (19 of 19 against `runs/signoff.csv`
of `signoff_r4`), and the own checks, the view read-back and the pin order check with
their bad cases passed in the same `make signoff` (run `own_release_r4`, record 36).

Open for release 1.2: nothing that its configuration judges. Its layout was not built
again in the release run: the stamps matched, the base having last been built in full
by run `final_r3` (commit 72b1f22) and the ECO by run `eco_r4` (commit 4c49ddc). No
single `make signoff` of it from an empty build folder has been run.

Weaknesses found and not yet mended:

- Release 1.0's RTL fails the bench run `refresh_reset` (15 of 16 seeds; the
  committed seed reads `REFRESH_MAX_CYCLES` = 5,208 against the bound of 3,000, run
  `ci_base`), since its refresh measurements are cleared by the core reset only.
  Release 1.1 mends it (record 28).
- Three mutants survive on the mended RTL while the mutant check passes (survivors 27,
  29 and 95, run `mutants_r2`), as on release 1.1. A search for better tests found none
  that the specification supports: they change no port in any reachable state. A
  hand-made mutant with which a trigger can bind a measurement that is already
  triggered is not caught: it reads 1,606 cycles, inside the bound
  (`doc/verification.rst`).
- `PLL_CONTROL.CORE_READY` reads 1 up to about 40 ns before the configuration bundle
  reaches the core after a core reset, so it does not mean that a slot can open; tones
  offered in that time wait at the port.
- Part `interference` finds 11 of its 12 preambles under the 30 dB interferer, one
  above the generator's floor of 10. At 30 dB and a `LOAD_SHIFT` of 12 to 15 about 2% of
  the model check's covariances have a pivot under the clamp of 2^20, which then acts
  as extra loading, and W A W^H departs from the identity by up to 0.78 there (the
  check leaves them out and counts them).
- Part `factor_shift` depends on exact factor values: a change of the model's
  arithmetic by one unit can move W30 out of its window, and the generator then stops.
- Part `report_hold` starts its holds at fixed times after a slot's last tone; a change
  of the lanes' timing by more than about 10 us would move the hold off the window that
  stopped release 1.1.
- The parts `config_reset` and `report_hold` hold 320 transforms each, against 24 for
  the other cases, so gate simulation and the mutant check take longer.
- Detailed routing takes 1 h 24 min to 1 h 26 min (runs `final_r2`, `final_r3`) to 2 h 50 min (run `final_l2`)
  at six threads and peaks at 44 to 46 GB whatever its thread count. The router holds the data of a whole batch of
  workers at once (32 GB in use at 20% of its first iteration), and glibc keeps the
  freed memory for the next batch (record 29). A full route therefore needs a 48 GB
  machine to itself. An ECO with new wires fits only as the scratch route of release
  1.1, cropped to windows around its nets (6.3 GB for ten nets, record 30).
- The floorplan leaves a thin band of logic east of centre (record 18).
- A stage's content stamp holds every file of its scripts, including those that do not
  change the layout (record 32).
- `make -n` runs every recipe line that calls `$(MAKE)`; a dry run of `make signoff`
  ran the command and wrote an ECO stamp over a stale variant before it was stopped
  (record 27). The make files refuse `make -n` of the targets where this can happen.
- Two whole sign-off runs of this block do not fit side by side on this machine: the
  command's own process holds about 15 GB, and run `signoff_eco_l4` was killed for
  memory when a second run was started beside it (record 25).
- The timing ECO's via moves and notch fills are judged by the router's checker in
  sign-off only; the ECO itself checks the moved pads' spacing to other nets' M1 and M2
  shapes and to the cell's own shapes, and not the other rules of the kit's LEF.
- The ECO's clock buffers go only in front of a clock pin that is its net's only load,
  judged at TT in functional mode; a register pin on a shared leaf net is left to the
  threshold swaps of its clock gate. The own check judges register and macro pins at
  TT only, by the specification's limit: tree pins reach 116 ps at TT and sink pins
  86 ps at SS on `eco_r4`, which the check reports and does not judge.
- `flow/scripts/eco_clock_insert.tcl` repeats the free-site search of release 1.1's
  `refresh_insert.tcl` (found by the duplicate search), which no stage of this branch
  runs; one shared file would serve both.
- The core clock's insertion delay at SS is 499.2 ps on `eco_r4`, 0.8 ps inside its
  500 ps target (own check, run `own_r4`), so a later change to the tree has almost no
  room there.
- The bad cases of the clock buffers' route checks (`make eco-clock-check-bad`) are
  not part of `make signoff`; they ran as their own target on `eco_r4` at commits
  4c49ddc and a83ce78 (runs `clock_bad_r4`, `clock_bad_release_r4`, records 35 and 36).
- The view read-back of `eco_r4` compares nominal figures only, so the Liberty models'
  optimism at the tone inputs under the user's derates is known only from layout
  `eco_l5` (8 to 19 ps with 5% derates); the integration guide says so.
- The build cache of this machine once came back without `6_final.odb`, `.v`, `.spef`
  and `.sdc` of variant `eco` while its stamp matched, and the ECO's report step was
  run again by hand (record 35). The ECO's stamp now matches only while its six final
  files are there and not empty, and is written only then; the base stage's stamp
  still checks only `6_final.odb` when it is written, and leaves a missing file of the
  base to the flow's make, which runs that step and those after it again.

## RTL freeze and the changes after it

The RTL was frozen at commit 1e91ba3 with the outline that the specification's
`die_area_um2` goal now holds. Four changes were made after it, each for a reason from
the whole sign-off run of the first layout, each in its own commit:

| Commit | Change | Reason |
|---|---|---|
| 19aa886 | reserved report bits 63 and 37:32 driven as constants, 57 bits stored | `rtl`: bits only ever written with 0 were replaced by constants in synthesis |
| 435bd5e | three refresh-time measurements kept in the inverter instead of two | the inverter unit run `flip_held_low`, which stays as written, failed |
| 24c46e2 | front-end port opened from the synchronizer flop | `crossings`: `rst_fe_n` reached the tone FIFO's Gray pointers |
| 6f4fb03 | timed reset registers and APB port gates taken from the synchronizer flop | `crossings`: the timed core reset drove clock gate enables |

Releases 1.0 and 1.1 were ECOs on the layout of that RTL, with their RTL changes as
patches that make applied to a copy: `eco/rtl.patch` (release 1.0, two changes that
write in the RTL the structure that synthesis built) and `eco/refresh_reset.patch`
(release 1.1, a front-end reset drops the refresh measurements that have not been
triggered). Their make targets, ECO scripts (`flow/scripts/refresh_*`), bad cases and
release 1.1's configuration `signoff/maizet_prach_refresh.toml` stay in the tree and run
at commits 8a60e77 (release 1.0) and ec4c1a2 (release 1.1).

Four defects of release 1.1 need changes that no ECO carries, among them a new format
of the whitening factor, so `rtl/` now holds both patches and the four mends, and the
layout is built again from it by the whole flow:

| Change | Rule | Bench part that fails on release 1.1 |
|---|---|---|
| after a core reset the extractor opens no slot until the configuration bundle has reached the core | interface specification, "Configuration" and "Resets" | `config_reset` of case `config` |
| a close that the covariance unit has accepted keeps its slot's updates through a front-end reset | specification, "Ordering rules inside the core" and "Budgets" | `close_reset` of case `refresh_reset` |
| the whitening factor takes its exponent from its largest entry (20-bit inverse, shift of 0 to 4, 6-bit exponent) | specification, "Inverter" | `interference` of case `empty` |
| a bank swap waits while the closed slot at the head of the extractor's queue still needs the current factors | specification, "Ordering rules inside the core" and "Budgets" | `report_hold` of case `backpressure` |

## Sign-off and the project's own checks

The machine's `signoff` command is the project's sign-off tool, and only its SIGNOFF
PASS signs the block off. `make signoff` builds the layout from a clean checkout, builds
the hand-off views, runs the command on the layout and then the project's own checks,
which the command does not make:

| Check | Script | What it holds |
|---|---|---|
| Four-state reset | `scripts/four_state/run.sh` | no control output is unknown after reset, in the RTL and the final netlist |
| Scan shift | `scripts/scan_shift/run.sh` | every chain of the final netlist shifts a pattern through |
| Floorplan | `scripts/check_floorplan.tcl` | utilization, aspect, macro orientation, PLL keep-out, pin sides, south order, routing layers, scan registers |
| Clock slew | `scripts/clock_slew.tcl` (make clock-slew) | clock-pin slew at every corner and mode on the extracted layout |
| Threshold voltage and clock tree | `scripts/check_layout.tcl` | SLVT share, and insertion delay and skew of each clock at the slow and fast corners |
| Reset-crossing bounds | `scripts/check_exceptions.tcl` | each reset-crossing bound of the functional SDC constrains real paths with positive slack |
| View read-back | `scripts/views/` (make views-check) | LEF and Liberty load with the block as a black box, and tone and report paths agree with flat timing within 10 ps |
| South pin order | `scripts/pin_order/check_south.tcl` (make pin-order) | order, pitch, layer and centering of the south pins against the front end's list |

Each was seen to fail on a bad input: `make views-check-bad` and `make pin-order-bad`
in every `make signoff`, `make flow-check-bad` (a cell in the PLL keep-out) in CI, the
four-state and scan-shift checks on the cases in `doc/scan.rst`, the reset-crossing
check in record 15, and the clock tree and clock slew checks on the first layout
(record 14).

Release 1.1's ECO had one more own check, of its new wires (`flow/scripts/refresh_check.tcl`
and `refresh_compare.py`, with five bad cases). The timing ECO now runs it on the
wires of its clock buffers in every build (`make eco-clock-check`), and `make
eco-clock-check-bad` rejected each of its five broken copies of `eco_r4` for its own
reason (record 35).

On layout `eco_l5`, the four-state runs (the patched RTL and the netlist), the scan
shift of all eight chains, the floorplan check, the reset-crossing check, the clock tree
check at SS and FF and the clock slew check at every corner and mode pass (`make
own-checks FLOW_VARIANT=eco_pt`, "PASS own checks", run `own_eco_l5`). The views read
back within 1.9 ps at SS, TT and FF, the south pin order passes, and both bad cases
fail as they must (record 26).

On release 1.1's layout `refresh`, in `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of commit ec4c1a2 (run `own_release_refresh`, record 33), the same checks
pass with the same figures: four-state on release 1.1's RTL and the netlist, scan shift
of all eight chains, floorplan, reset-crossing bounds (1,463 crossing paths, all
bounded), clock tree and clock slew, the view read-back within 1.9 ps at SS, TT and FF,
the south pin order, and the bad cases of both. `make refresh-route-check-bad` followed
them and rejected each of its five broken copies for its own reason in one run. In the
earlier run at commit 68e6222 (record 32) that target had failed, because two of its
broken copies could not be written; commits 6fcf495 and 682f564 mended it.

On the mended RTL's layout `eco_r4`, in the same `make signoff` as run `signoff_r4`
(run `own_r4`, record 35), "PASS own checks": four-state on `rtl/` and the final
netlist, scan shift of all eight chains, the floorplan (53.4%, 212 south pins in
order, 20,818 scan registers), the reset-crossing bounds (1,457 crossing paths, all
bounded), the clock slew at every corner and mode (55.5 ps at TT), and the clock tree
and SLVT share at SS and FF. The views read back within 3.0 ps at SS, 2.6 ps at TT and
2.4 ps at FF, the south pin order passes, both bad cases are rejected, and `make
signoff` ended with exit status 0. On `eco_r3`, the layout before the clock buffers,
the clock slew check had failed at TT (six SRAM clock pins at 69.1 to 70.0 ps, run
`own_r3`).

## Using the repository

You need the machine's installed tools: the `signoff` command (the project's sign-off
tool), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout's Python module and Python 3.

| Command | What it does |
|---|---|
| `make test` | the CI test: model checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through legalized placement, the floorplan check and its bad case, and `signoff run --early` |
| `make signoff` | the layout of `rtl/` to GDS and its timing ECO (variant `eco`), the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC), the whole `signoff run` with `signoff/maizet_prach_eco.toml`, the own checks, the view read-back, the south pin order and the bad cases of both (`SIGNOFF_VARIANT=base` judges the base layout with `signoff/maizet_prach.toml`) |
| `make flow-final` | synthesis to GDS in `build/flow` (5 h 25 min for run `final_l2`), then a content stamp of its sources beside the results |
| `make flow-eco` | the ECO stage on the routed database: extraction, clock buffers in front of macro clock pins over 56 ps at TT with their nets routed in a scratch window and checked (`make eco-clock-check-bad` breaks five copies of the result), extraction again, a survey of every mode and corner, threshold voltage swaps, hold buffers in the place of `BUFx2` cells (with their pin vias moved onto the new pins where needed), final report and GDS of the variant `eco` (`make eco-repair ECO_VARIANT=V` runs the last step into variant V); skipped when the variant's stamp matches |
| `make stamp-check` | the content stamps' test, on a matching and a differing digest and on a missing and an empty result file (part of `make test`) |
| `make views` | the hand-off views of the ECO layout `eco` into `build/views`, as `make signoff` builds them (`VIEWS_VARIANT=base` for the base layout) |
| `make own-checks FLOW_VARIANT=eco` | the own checks on the ECO layout |
| `make bench` | the top-level testbench on the RTL, every case |
| `make unit` | the unit testbenches |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make flow-place` | synthesis, floorplan and global placement in `build/flow` |
| `make four-state` | the four-state reset simulation of the RTL in Icarus |

A fresh checkout gives every source a new date, so make alone would run the whole
flow again although `build/` (a link to a cache folder, kept between checkouts) holds
its results. `scripts/flow_stamp.py` writes a SHA-256 digest of what the base flow reads
(the committed RTL, constraints, flow settings and scripts, the PLL views, the settings
that the make files pass and the tools' versions) beside its results, and `make
flow-cts` gives stamped results of an equal digest today's date before the flow runs;
the ECO variant is stamped the same way, its digest holding the base layout's, and its
stamp counts only while `6_final.odb`, `.def`, `.v`, `.sdc`, `.spef` and `.gds` are all
there and not empty. A digest that differs, or a missing ECO file, runs the stage
again. The digest leaves out the bench runs of
`design.json`, which the flow does not read.

Detailed routing of this block peaks at 44.3 GB (run `final_l2`, six threads pinned in
`flow/backend_targets.mk`; eight threads peaked at 43.9 GB), so it needs a machine of
48 GB to itself. Routing the routed database again for an ECO went over 47 GB and was
killed (record 20), so release 1.0's ECO changes only threshold voltages and puts hold
buffers in the place of buffers, which need no new wires. Release 1.1's ECO routed its
ten new nets in a scratch copy of the database cropped to windows around them (record
30), and the timing ECO routes the twelve nets of its clock buffers the same way (165 s
and 5.8 GB in the trial of record 35).

## Release

**Release 1.0 is commit 8a60e77.** It rests on run `release_clean` (record
`runs/27_release_clean.rst`): `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of
that commit, with `build` linked to this machine's build cache. The base layout's stamp
matched, so the base flow (5 h 25 min for run `final_l2`) was not run again; the ECO
ran in full into the variant `eco` (50 min) and its final DEF and netlist equal those
of `eco_l5`; the views were built, and the command, run with `--release` in place of
`--record`, gave SIGNOFF PASS with an empty `signoff/pending`, its `record` group
comparing the figures with `runs/signoff.csv` of run `signoff_eco_l5`. The own checks,
the view read-back, the pin order check and both bad cases then ran as part of the
same `make signoff`, and all passed: "PASS own checks", the views read back within
1.9 ps at SS, TT and FF, the south pin order, and both bad cases rejected. `make
signoff` ended with exit status 0 after 4 h 45 min. This is the one `signoff run --release` of layout `eco_l5`; the
only earlier one, on layout `eco_l3` (run `release_eco_l3`, record 23), failed on
`routing` and on a stale pending row.

Up to commit ec4c1a2 the commits after 8a60e77 change no source that release 1.0's
layout reads: its stamp matched in the release run of release 1.1 (record 33). Release
1.0 misses the bench run `refresh_reset`, which was added after it, so `make signoff
SIGNOFF_VARIANT=eco` at commit ec4c1a2 ends OPEN on that pending row. Release 1.0's
hand-off views are those that `make views VIEWS_VARIANT=eco` builds from layout
`eco_l5` at commit 8a60e77 and `make views-check` reads back, as `doc/integration.rst`
describes.

### Release 1.1

**Release 1.1 is commit ec4c1a2.** It rests on run `make_release_refresh` (record
`runs/33_release_refresh.rst`): `make signoff SIGNOFF_FLAGS=--release` in a fresh clone
of that commit, with `build` linked to this machine's build cache. The stamps of the base
layout, of release 1.0's layout and of release 1.1's layout matched, so no flow ran
again: release 1.1's layout is the one that `make signoff` at commit 68e6222 built in
full (run `refresh_clean`, 93 min, the figures of run `refresh`, record 32). The views
were built; the command, with `signoff/maizet_prach_refresh.toml` and `--release`, gave
SIGNOFF PASS under the release bars (run `release_refresh`, 30 groups, 2 h 15 min), its
`record` group finding all 17 figures that run `signoff_refresh` wrote in
`runs/signoff.csv`; and the own checks, the view read-back, the pin order check, the bad
cases of both and the five bad cases of the ECO's route check passed (run
`own_release_refresh`). `make signoff` ended with exit status 0 after 4 h 21 min.

The earlier `make signoff` of the candidate commit 68e6222 (`--record`, record 32) gave
SIGNOFF PASS and passed every own check, but ended with exit status 2 in the route
check's bad cases, whose script could not write two of its broken copies. Commits
6fcf495 and 682f564 mended that target; they change no file that the three layouts'
stamps, the views or the command read.

Release 1.1 mends a defect of release 1.0 that the specification now states: a
front-end reset drops every refresh measurement whose refresh has not been triggered,
so `REFRESH_MAX_CYCLES` no longer reports a time measured from an aborted slot. It is
made as an ECO on release 1.0's routed database (release 1.1 ECO): three OA21 gates,
one in front of the D pin of each measurement's busy register, placed in sites that
fillers held, and ten nets routed with every other wire held. The plan was reviewed
(design review, E1 to E5), and the committed case `refresh_reset` fails release 1.0's
RTL and passes release 1.1's (record 28).

What changed from release 1.0:

- Ports and pins: none. The LEF abstract, the pin order and the Liberty interface are
  those of release 1.0; the timing views are written again from release 1.1's layout.
- Registers: none added, removed or renamed. The three registers
  `u_inverter.meas_busy[0..2]` take a new next state: they clear while the core's copy
  of the front-end reset (`core_abort_n`) is low, unless their measurement's refresh has
  been triggered. `REFRESH_MAX_CYCLES` keeps its value on a front-end reset.
- Cells: three `OA21x2_ASAP7_75t_L` gates added (`eco_refresh_gate_0..2`), six cells
  swapped to a slower threshold voltage of the same footprint for hold; no cell moved.

Release 1.1 is built and judged by `make signoff` at commit ec4c1a2. The commits after
it put release 1.1's RTL and the four mends into `rtl/` and retire the ECO targets from
the make files, so `make signoff` on later commits builds the next layout.

### Release 1.2

**Release 1.2 is commit a83ce78.** It rests on run `make_release_r4` (record
`runs/36_release_r4.rst`): `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of
that commit, with `build` linked to this machine's build cache. The stamps of the base
layout and of the ECO variant `eco` matched, so no flow ran again: the layout is
`eco_r4`, which `make signoff` at commit 4c49ddc built on the base of run `final_r3`
(record 35). The views were built, one session for each corner; the command, with
`signoff/maizet_prach_eco.toml` and `--release`, gave SIGNOFF PASS under the release
bars (run `release_r4`, 30 groups, 96 min), its `record` group finding every figure
that run `signoff_r4` wrote in `runs/signoff.csv`; and the own checks, the view
read-back, the pin order check and the bad cases of the last two passed (run
`own_release_r4`). `make signoff` ended with exit status 0 after 2 h 45 min. `make
eco-clock-check-bad` ran beside it in the same clone and rejected all five broken
copies (run `clock_bad_release_r4`). The commits after a83ce78 change no file that the
layout's stamps or the views read: at them, the base and ECO digests
equal the stamps that the release run matched (`make flow-eco`: "the ECO layout
stands").

What changed from release 1.1 (integration guide, "Open items"):

- Ports, pins, pin order, outline and registers: none. The layout and every view are
  new, from a new run of the whole flow at the frozen outline and its timing ECO.
- Function: the four defects of release 1.1 are mended (see "RTL freeze and the changes
  after it"); after each core reset no slot opens until the configuration bundle has
  reached the core.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python reference model and case generator |
| `tb/`, `tests/` | top-level testbench, unit benches, cases, model checks, bad cases of the own checks |
| `constraints/` | SDC for the functional and shift modes and for the flow |
| `flow/` | flow settings and the stage scripts |
| `views/` | PLL abstract, timing and behavioral views; SRAM behavioral models |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and open items |
| `doc/` | specification, interface, integration notes, RTL structure, verification, review |
| `runs/` | run tables and run records |
