#!/usr/bin/env bash
# RTL of one level as generic gates with its named wires
set -euo pipefail

level=$1
rtl=$2
out=$3
case $level in
    l1d_bank)
        sources=("$rtl/l1d_pkg.sv" $(ls "$rtl"/l1d_bank*.sv) "$rtl/l1d_data_ram.sv" "$rtl/l1d_tag_ram.sv"
                 "$rtl/l1d_clock_gate.sv")
        partition=() ;;
    l1d)
        sources=("$rtl/l1d_pkg.sv")
        for file in "$rtl"/*.sv; do
            [[ $file == "$rtl/l1d_pkg.sv" || $file == "$rtl"/l1d_bank*.sv ]] || sources+=("$file")
        done
        partition=("$rtl/l1d_pkg.sv" $(ls "$rtl"/l1d_bank*.sv) "$rtl/l1d_data_ram.sv" "$rtl/l1d_tag_ram.sv"
                   "$rtl/l1d_clock_gate.sv") ;;
    *)
        echo "eco_rtl_gates: give l1d_bank or l1d"; exit 2 ;;
esac
mkdir -p "$(dirname "$out")"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Declare the library cells and macros as boxes
cat > "$work/boxes.v" <<'BOXES'
(* blackbox *) module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module fakeram_32x46(input clk, input ce_in, input we_in, input [4:0] addr_in, input [45:0] wd_in, output [45:0] rd_out); endmodule
(* blackbox *) module fakeram_256x64(input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in, output [63:0] rd_out); endmodule
(* blackbox *) module fakeregfile_64x64(input rclk, input wclk, input ren_in, input wen_in, input [5:0] raddr_in, input [5:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in, output [63:0] rdata_out); endmodule
BOXES

# Take the partition as a box at the top
if (( ${#partition[@]} )); then
    yosys -q -p "read_verilog $work/boxes.v; read_slang --ignore-assertions --top l1d_bank ${partition[*]}; \
        hierarchy -top l1d_bank; blackbox l1d_bank; write_verilog -blackboxes $work/partition.v" \
        > "$out.partition.log" 2>&1
    sed -n '/^module l1d_bank/,/^endmodule/p' "$work/partition.v" | sed '1s/^/(* blackbox *) /' >> "$work/boxes.v"
fi

echo "eco_rtl_gates: $level from $rtl"
yosys -q -l "$out.log" -p "read_verilog $work/boxes.v; \
    read_slang --no-implicit-memories --ignore-assertions --top $level ${sources[*]}; \
    hierarchy -top $level; proc; flatten; opt_clean; techmap; opt_clean; \
    tee -o $out.stat stat; write_json $out"
grep -E '^ +[0-9]+ +(cells|\$_DFF_P_)' "$out.stat" | sed 's/^ */eco_rtl_gates: /'
