#!/bin/bash
# Cell models from Liberty

set -euo pipefail

out_dir=${1:?usage: scan_cells.sh OUT_DIR}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out_dir/lib"

# Unpack the typical libraries of every threshold
script="$out_dir/cells.ys"
: > "$script"
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    source_lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* | head -1)
    target_lib="$out_dir/lib/${group}_${vt}.lib"
    if [[ $source_lib == *.gz ]]; then
      zcat "$source_lib" > "$target_lib"
    else
      cp "$source_lib" "$target_lib"
    fi
    echo "read_liberty -ignore_miss_func $target_lib" >> "$script"
  done
done

# Write the models
# Clock gates have no latch group in the Liberty, so read_liberty skips them.
# Their models come from tb/models/icg_cells.v.
echo "write_verilog -noattr $out_dir/cells.v" >> "$script"
echo "scan cells: reading $(grep -c read_liberty "$script") libraries"
yosys -q "$script"

# Add the clock gates of the low and super-low thresholds
# tb/models/icg_cells.v models the RVT gates; the others behave alike, so
# their models are the RVT ones renamed. The gate copies of the clock tree
# are ICGx4_ASAP7_75t_SL (run 014).
for vt in L SL; do
  sed -n '/^module ICG/,/^endmodule/p' tb/models/icg_cells.v |
    sed "s/^module \(ICG[A-Za-z0-9]*\)_ASAP7_75t_R (/module \1_ASAP7_75t_$vt (/" >> "$out_dir/cells.v"
done

# Add the physical-only cells: taps, and the filler and decap cells of a
# final database
physical_cells=""
for vt in R L SL; do
  for name in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
    physical_cells="$physical_cells ${name}_ASAP7_75t_$vt"
  done
done
for cell in $physical_cells; do
  if ! grep -q "^module $cell(" "$out_dir/cells.v"; then
    printf 'module %s;\nendmodule\n' "$cell" >> "$out_dir/cells.v"
  fi
done
echo "scan cells: $(grep -c '^module' "$out_dir/cells.v") models in $out_dir/cells.v"
