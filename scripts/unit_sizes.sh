#!/usr/bin/env bash
# Cells and area by unit, synthesized on their own, and what each stage of a flow run adds
#
# Usage: scripts/unit_sizes.sh [results folder of a flow run]
# Tables go to build/unit_sizes (or $OUT). Without a results folder only the synthesis runs.

set -euo pipefail
cd "$(dirname "$0")/.."
out=${OUT:-build/unit_sizes}
jobs=${JOBS:-4}
mkdir -p "$out"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} PDK_ROOT=${PDK_ROOT:-/opt/pdk} WORK_DIR=$out

# Unit and its copies in the block
copies="cpe_lane_front 4
cpe_lane_back 4
cpe_slot_table 1
cpe_prefetch 4
cpe_merger 1
cpe_config 1
cpe_ring_node 1
cpe_table_sram 4
cpe_bank_sram 4
cpe_reset_sync 2
cpe_sync 2
colyton_cpe 1"

# Synthesis, one process per unit and SLOTS value
{
    echo "$copies" | while read -r unit count; do echo "$unit 16"; done
    for slots in 12 32; do echo "cpe_slot_table $slots"; echo "colyton_cpe $slots"; done
} | xargs -P "$jobs" -L 1 sh -c \
    'UNIT=$0 SLOTS=$1 yosys -q -l "$WORK_DIR/$0_$1.log" -c scripts/unit_sizes.yosys.tcl > "$WORK_DIR/$0_$1.txt"'

# Table
{
    echo "$copies" | while read -r unit count; do echo "copies $unit $count"; done
    cat "$out"/*_*.txt
} | awk '
    $1 == "copies" { copies[$2] = $3; order[++units] = $2; next }
    $1 == "unit" {
        key = $2 " " $4
        cells[key] = $6; area[key] = $8; flops[key] = $10; flop_area[key] = $12
        buffers[key] = $14; ties[key] = $16; dead[key] = $18
    }
    function row(label, number, key) {
        printf "%-22s %6s %8d %10.0f %7d %10.0f %8d %6d %6d\n", label, number, cells[key], area[key],
            flops[key], flop_area[key], buffers[key], ties[key], dead[key]
    }
    END {
        printf "%-22s %6s %8s %10s %7s %10s %8s %6s %6s\n", "unit (SLOTS)", "copies", "cells", "area_um2",
            "flops", "flop_um2", "buffers", "ties", "dead"
        for (i = 1; i <= units; i++) {
            unit = order[i]
            if (unit == "colyton_cpe") continue
            row(unit " (16)", copies[unit], unit " 16")
            total_cells += copies[unit] * cells[unit " 16"]; total_area += copies[unit] * area[unit " 16"]
            total_flops += copies[unit] * flops[unit " 16"]; total_buffers += copies[unit] * buffers[unit " 16"]
            total_ties += copies[unit] * ties[unit " 16"]; total_dead += copies[unit] * dead[unit " 16"]
        }
        printf "%-22s %6s %8d %10.0f %7d %10s %8d %6d %6d\n", "units x copies (16)", "", total_cells,
            total_area, total_flops, "", total_buffers, total_ties, total_dead
        split("12 16 32", slot_values, " ")
        for (i = 1; i <= 3; i++) row("cpe_slot_table (" slot_values[i] ")", 1, "cpe_slot_table " slot_values[i])
        for (i = 1; i <= 3; i++) row("colyton_cpe (" slot_values[i] ")", 1, "colyton_cpe " slot_values[i])
        print "Cells and area leave out buffers and ties, and the flops are among the cells."
        print "Dead cells drive nothing inside the unit, and the floorplan removes them."
    }' | tee "$out/units.txt"

# Stages of a flow run
if [ $# -ge 1 ]; then
    RESULTS=$1 TABLE=$out/stages.txt openroad -no_init -no_splash -exit scripts/unit_sizes.openroad.tcl \
        > "$out/stages.log"
    cat "$out/stages.txt"
fi
