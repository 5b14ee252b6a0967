# Maizet-PRACH

Maizet-PRACH is an interference-rejecting 5G NR PRACH detector for private-network
small cells on CBRS and unlicensed 5 and 6 GHz carriers. It accumulates the repetitions
of length-139 Zadoff-Chu preambles on four antennas and two occasions, learns the noise
and Wi-Fi interference covariance on empty occasions, whitens every tone vector with a
Cholesky-based factor per 12-tone sub-band, correlates against eight roots with 256-point
inverse DFTs and reports the peaks of each cyclic-shift window. It is one flat ASAP7 block
with 18 SRAMs and an integrated fractional-N PLL that makes its 1.0 GHz core clock.

![Placement of maizet_prach](runs/placement.png)

**Status: not signed off.** The RTL, the reference model and the testbench are complete
and agree. The layout has been taken through global placement only; clock tree, routing,
GDS and a whole sign-off run are still to come, and every open item is listed in
`signoff/pending`.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz, setup 30 ps and hold 8 ps uncertainty | see `runs/runs.csv` (placement) | runs/ |
| Slot throughput, one lane | 80,000 cycles per slot | 46,597 cycles | bench workload run |
| Refresh of 24 sub-bands | 3,000 cycles | 807 cycles | bench workload run |
| Cells | about 50,000 planned, 100,000 ceiling | 132,885 logic cells after synthesis | runs/lane_count.rst, runs/runs.csv |
| Outline | 1.6:1 at 52% utilization | see runs/ | floorplan check |
| SLVT share | at most 35% of cells | see runs/ | own check |
| Signal routing | M1 to M7 | not routed yet | |
| Static IR drop | under 2% per rail | not measured yet | |

Figures name the run that produced them in `runs/`. SRAM timing comes from the fakeram
views, which exist at one corner only, so every timing figure that involves an SRAM is an
estimate.

## Using the repository

You need the machine's installed tools: the `signoff` command (the project's sign-off
tool), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3.

| Command | What it does |
|---|---|
| `make test` | the CI test: model checks, `signoff run --only lock,design,bench,mutants`, the flow through global placement with its checks, the floorplan check and `signoff run --early` |
| `make bench` | the top-level testbench on the RTL, every case |
| `make unit` | the unit testbenches |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make flow-place` | synthesis, floorplan and global placement in `build/flow` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python reference model and case generator |
| `tb/`, `tests/` | top-level testbench, unit benches, cases, model checks |
| `constraints/` | SDC for the functional and shift modes and for the flow |
| `flow/` | flow settings and the stage scripts |
| `views/` | PLL abstract, timing and behavioral views; SRAM behavioral models |
| `scripts/` | the project's own checks (floorplan, four-state, scan shift, clock slew) |
| `signoff/` | sign-off configuration, the specification's limits and open items |
| `doc/` | specification, interface, integration notes, RTL structure, verification, review |
| `runs/` | run table and run records |
