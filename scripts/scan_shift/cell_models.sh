#!/usr/bin/env bash
# ASAP7 cell models from Liberty
set -euo pipefail

output=$1
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Collect the slow-corner libraries of every threshold voltage
read_commands=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    for library in "$library_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
      read_commands+="read_liberty -ignore_miss_func -ignore_miss_data_latch $library; "
    done
  done
done

# Write the models
echo "cell_models: reading Liberty files from $library_dir"
yosys -q -l "${output%.v}.log" -p "$read_commands write_verilog -noattr $output"

# Add the integrated clock gates, which yosys skips because the Liberty files give
# them no function. The enable is latched while the clock is low.
for library in "$library_dir"/asap7sc7p5t_SEQ_*_SS_nldm_*.lib*; do
  zgrep -o -h 'cell (ICG[A-Za-z0-9_]*)' "$library"
done | sed 's/cell (\(.*\))/\1/' | sort -u | while read -r cell; do
  cat >> "$output" <<MODEL
module $cell (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
done

# Add empty physical-only cells, which a placed netlist still lists
for site in R L SL; do
  for cell in TAPCELL_ASAP7_75t FILLER_ASAP7_75t FILLERxp5_ASAP7_75t DECAPx1_ASAP7_75t \
              DECAPx2_ASAP7_75t DECAPx4_ASAP7_75t DECAPx6_ASAP7_75t DECAPx10_ASAP7_75t \
              TAPCELL_WITH_FILLER_ASAP7_75t; do
    echo "module ${cell}_${site}; endmodule" >> "$output"
  done
done
echo "cell_models: $(grep -c '^module' "$output") modules in $output"
