# Maizet-PRACH

Maizet-PRACH is an interference-rejecting 5G NR PRACH detector for private-network
small cells on CBRS and unlicensed 5 and 6 GHz carriers. It accumulates the repetitions
of length-139 Zadoff-Chu preambles on four antennas and two occasions, learns the noise
and Wi-Fi interference covariance on empty occasions, whitens every tone vector with a
Cholesky-based factor per 12-tone sub-band, correlates against eight roots with 256-point
inverse DFTs and reports the peaks of each cyclic-shift window. It is one flat ASAP7 block
with 18 SRAMs and an integrated fractional-N PLL that makes its 1.0 GHz core clock.

![Global placement of maizet_prach](runs/placement.png)

**Status: not signed off.** The RTL, the bit-exact reference model and the independent
testbench agree on all ten cases, and `signoff run --only lock,design,bench,coverage,mutants`
passes. The layout reaches global placement with the core clock 0.17 ns short of the
placement target, and a clock tree, whose core skew of 528 ps from nested clock gates
is the next thing to fix (runs/08_clock_tree.rst). There is no routed layout and no
whole sign-off run yet. Every open item, with its figure, is listed in
`signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 1.0 GHz, 30 ps setup uncertainty | WNS -0.170 ns at global placement (target -0.05 ns) | place_l1_c |
| Slot throughput, one lane | 80,000 cycles per slot | 46,597 cycles | bench workload |
| Refresh of 24 sub-bands | 3,000 cycles | 808 cycles | bench workload |
| Cells | about 50,000 planned, 100,000 ceiling, 150,000 at synthesis | 132,885 logic cells | synth_l1_booth |
| Outline | 1.6:1 at 52% utilization | 373.25 x 233.28 um core, 54.7% with growth 1.3 | place_l1 |
| SLVT share | at most 35% of cells | 17% after synthesis | synth_l1_booth |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass; 28 of 30 and 19 of 20 caught | sign-off CI groups |
| Core clock tree | skew at port registers within 5% or 30 ps | 528 ps core setup skew after the tree | cts_l1_c |
| Signal routing | M1 to M7 | not routed yet | |
| Static IR drop | under 2% per rail | not measured yet | |

The run names are rows of `runs/runs.csv`, each with a record in `runs/`. SRAM timing
comes from the fakeram views, which exist at one corner only, so every timing figure
that involves an SRAM is an estimate. The picture shows the global placement of run
place_l1_c: tone buffers in the south row, the lane stores and profile SRAMs at its east
end, covariance, factor and root SRAMs in the north row and the PLL against the north
edge.

## Using the repository

You need the machine's installed tools: the `signoff` command (the project's sign-off
tool), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3.

| Command | What it does |
|---|---|
| `make test` | the CI test: model checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, the floorplan check and `signoff run --early` |
| `make signoff` | the layout to GDS, the hand-off views, the whole `signoff run` and the project's own checks (four-state, scan shift, floorplan, clock slew) |
| `make bench` | the top-level testbench on the RTL, every case |
| `make unit` | the unit testbenches |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make flow-place` | synthesis, floorplan and global placement in `build/flow` |
| `make four-state` | the four-state reset simulation of the RTL in Icarus |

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
