# Maizet-PRACH

Maizet-PRACH is an interference-rejecting 5G NR PRACH detector for private-network
small cells on CBRS and unlicensed 5 and 6 GHz carriers. It accumulates the repetitions
of length-139 Zadoff-Chu preambles on four antennas and two occasions, learns the noise
and Wi-Fi interference covariance on empty occasions, whitens every tone vector with a
Cholesky-based factor per 12-tone sub-band, correlates against eight roots with 256-point
inverse DFTs and reports the peaks of each cyclic-shift window. It is one flat ASAP7 block
with 18 SRAMs and an integrated fractional-N PLL that makes its 1.0 GHz core clock.

![Routed layout of maizet_prach, signal metals M2 to M7](runs/layout.png)

**Status: not signed off.** The block has been taken through every stage to GDS, and
the whole `signoff run` of that layout has been made (run `signoff_l1_d`, record
`runs/14_signoff_l1_d.rst`). Its verdict is SIGNOFF FAIL. The RTL is frozen (see below).

What is closed:

- The RTL of every unit at one transform lane, the bit-exact model and the independent
  testbench agree on all ten cases; coverage, mutants, design, bench, size, placement,
  power, parasitics, corners and grid pass in the whole run.
- Placed core_clk slack at the slow corner is +0.021 ns (target -0.05 ns), after
  synthesis maps with one ABC pass over structural choices (run `place_l1_d`).
- The clock gates are cloned into groups of 12 before the tree, which took the core
  register arrivals from 441 to 990 ps down to 480 to 685 ps (run `cts_l1_d`).
- Global and detailed routing are clean: no overflow, and no router violation after
  seven iterations (runs `route_l1_d`, `final_l1_d`).
- Hand-off views are built (GDS, LEF, Liberty at the slow and fast corners, netlist,
  SPEF, SDC), and the own checks for four-state reset, scan shift, floorplan and
  reset-crossing bounds pass on the routed layout.

What is open, each a row of `signoff/pending` with its figure:

- Setup misses by 23.2 ps at SS on 11 endpoints, and output hold in shift mode by up to
  40 ps at the south ports; no ECO has been run.
- LVS (VDDA shorted to VSS on M9) and DRC (M9 wider than 2 um at 35 pads) come from the
  bump pads; the scripts are mended and checked at the floorplan, not yet through a
  routed layout.
- Gate simulation and equivalence of the synthesized netlist (floating scan pins; mended
  in synthesis and checked by gate simulation, not yet through a layout), the RTL
  comparison of the report path, two crossing items, and slew at the scan enables of
  the gate copies.
- Core clock skew of 216.6 ps against 100 ps and one register clock pin at 62.7 ps of
  slew against 60 ps (own checks).

## RTL freeze

The RTL is frozen at commit 1e91ba3 (the last commit that changed `rtl/`), which is the
RTL of the routed layout. Later RTL changes need a reason from a report, a review or a
failing test. Two such reasons stand already, from the whole sign-off run, and no change
has been made for them yet: report-FIFO bits that are only ever written with 0 (the
`rtl` comparison) and resets that reach the FIFO pointers and clock gate enables
(`crossings`). At the freeze:

| Figure | Value | Source |
|---|---|---|
| Cell area, placed and routed, fill aside | 41,722.7 um2 (21,979.0 um2 standard cells, 19,743.7 um2 macros) | final_l1_d, flow cell type report |
| Core outline for 52% at 1.6:1 | 358.30 x 223.94 um (80,236 um2) | derived from the area above |
| Die outline with the present 2.16 um margins | 362.62 x 228.26 um, die_area_um2 = 82,770 | derived |
| Present outline | 371.088 x 231.930 um core, 375.408 x 236.250 um die (48.5% used) | final_l1_d |

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at placement, slow corner | WNS no worse than -0.05 ns | +0.021 ns, no endpoint below -30 ps | place_l1_d |
| Core clock after routing, slow corner | 1.0 GHz, 30 ps setup uncertainty | -0.023 ns on 11 of 44,408 endpoints (sign-off and the flow agree) | signoff_l1_d |
| Hold after routing | 0 | met at every corner in func; -0.040 ns at output ports in shift | signoff_l1_d |
| Slot throughput, one lane | 80,000 cycles per slot | 46,597 cycles | signoff_l1_d bench |
| Refresh of 24 sub-bands | 3,000 cycles | 808 cycles | signoff_l1_d bench |
| Cells | about 50,000 planned, 150,000 at synthesis | 128,462 cells, 121,443 logic cells; size check passes | place_l1_d, signoff_l1_d |
| Outline | 1.6:1 at 52% utilization | 1.60, 48.5% of the core as routed | final_l1_d |
| SLVT share | at most 35% of cells | 14.1% of 145,676 standard cells | own check on final_l1_d |
| Coverage, mutants | 90% lines and branches | pass, 98.9% lines and 97.9% branches; mutants pass | signoff_l1_d |
| Core clock tree | 100 ps skew, 500 ps insertion | 216.6 ps skew and 564.1 ps insertion at SS, 117.8 ps and 334.1 ps at FF | own check on final_l1_d |
| Detailed route | no violation | 0 violations after 7 iterations | final_l1_d |
| Power at the workload | | 105.9 mW | signoff_l1_d |
| Static IR drop | under 2% per rail | 3.72% on VDD, 2.12% on VSS | signoff_l1_d |

The run names are rows of `runs/runs.csv`, each with a record in `runs/`, and each
sign-off run is a row of `runs/signoff.csv`. SRAM timing comes from the fakeram views,
which exist at one corner only, so every timing figure that involves an SRAM is an
estimate. The picture shows the signal metals of the routed block: tone buffers in
the south row, the lane stores and profile SRAMs at its east end, covariance, factor
and root SRAMs in the north row and the PLL against the north edge.

## Sign-off and the project's own checks

The machine's `signoff` command is the project's sign-off, and only its SIGNOFF PASS
signs the block off. `make signoff` runs it on the layout and then the project's own
checks, which the command does not make:

| Check | Script | What it holds |
|---|---|---|
| Four-state reset | `scripts/four_state/run.sh` | no control output is unknown after reset, in the RTL and the final netlist |
| Scan shift | `scripts/scan_shift/run.sh` | every chain of the final netlist shifts a pattern through |
| Floorplan | `scripts/check_floorplan.tcl` | utilization, aspect, macro orientation, PLL keep-out, pin sides, south order, routing layers, scan registers |
| Clock slew | `scripts/clock_slew.tcl` (make clock-slew) | clock-pin slew at every corner and mode on the extracted layout |
| Threshold voltage and clock tree | `scripts/check_layout.tcl` | SLVT share, and insertion delay and skew of each clock at the slow and fast corners |
| Reset-crossing bounds | `scripts/check_exceptions.tcl` | each reset-crossing bound of the functional SDC constrains real paths with positive slack |

The last one stands in for the command's `exceptions` item on these eight bounds,
which the command reports as matching no path; the pending row starts with `tool:`.
On the routed layout of run `final_l1_d`, `make own-checks` passed the four-state,
scan shift, floorplan and reset-crossing checks and failed three: clock slew at the
typical corner (62.7 ps against 60 ps, in both modes), and core_clk skew and
insertion delay in the threshold-voltage and clock tree check.

## Using the repository

You need the machine's installed tools: the `signoff` command (the project's sign-off
tool), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout's Python module and Python 3.

| Command | What it does |
|---|---|
| `make test` | the CI test: model checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, the floorplan check and `signoff run --early` |
| `make signoff` | the layout to GDS, the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC), the whole `signoff run` and the project's own checks |
| `make bench` | the top-level testbench on the RTL, every case |
| `make unit` | the unit testbenches |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make flow-place` | synthesis, floorplan and global placement in `build/flow` |
| `make four-state` | the four-state reset simulation of the RTL in Icarus |

Detailed routing of this block peaks at 44 GB, so it needs a machine of 48 GB to itself.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python reference model and case generator |
| `tb/`, `tests/` | top-level testbench, unit benches, cases, model checks |
| `constraints/` | SDC for the functional and shift modes and for the flow |
| `flow/` | flow settings and the stage scripts |
| `views/` | PLL abstract, timing and behavioral views; SRAM behavioral models |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and open items |
| `doc/` | specification, interface, integration notes, RTL structure, verification, review |
| `runs/` | run tables and run records |
