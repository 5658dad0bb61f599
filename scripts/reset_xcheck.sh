#!/usr/bin/env bash
# Reset X check of the tile RTL

set -euo pipefail

rtl=rtl
build=build/reset_xcheck
core_reset_cycles=100
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl="$2"; shift 2 ;;
    --build) build="$2"; shift 2 ;;
    --core-reset-cycles) core_reset_cycles="$2"; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR] [--build DIR] [--core-reset-cycles N]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "FAIL: $*"
  exit 1
}

started=$(date +%s)
mkdir -p "$build"
[ -f "$rtl/spt_tile.sv" ] || fail "no spt_tile.sv in $rtl"

# Copy the stand-ins for the kit cells
echo "Copying stand-ins for ICGx1 and the SRAMs to $build"
cp scripts/kit_standins.v "$build/standins.v"

# Declare the same cells as black boxes for the elaboration
cat > "$build/blackboxes.v" <<'EOF'
(* blackbox *) module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK); endmodule
(* blackbox *) module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in,
                                       input [31:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in,
                                       input [127:0] wd_in, input clk, input ce_in); endmodule
EOF

# Copy the RTL without its concurrent assertions, which neither front end takes here
echo "Copying $rtl without assertions"
mkdir -p "$build/rtl"
rm -f "$build"/rtl/*.sv
for file in "$rtl"/*.sv; do
  perl -0pe 's/^[ \t]*(\w+[ \t]*:[ \t]*)?assert property\b.*?;[ \t]*\n//gms' "$file" > "$build/rtl/$(basename "$file")"
done
left=$(grep -l 'assert property' "$build"/rtl/*.sv || true)
[ -z "$left" ] || fail "assertions left in $left"

# Elaborate with yosys first, because Icarus cannot compile several of the RTL's
# packed-array selects. Every register and its reset stay as written, but a mux
# with an unknown select gives X where the RTL's if would take the else branch.
sources=("$build/rtl/spt_pkg.sv")
for file in "$build"/rtl/*.sv; do
  [ "$(basename "$file")" = spt_pkg.sv ] || sources+=("$file")
done
echo "Elaborating ${#sources[@]} RTL files with yosys"
if ! yosys -q -l "$build/elaborate.log" -p "read_slang ${sources[*]} $build/blackboxes.v --top spt_tile; \
    hierarchy -top spt_tile; bwmuxmap; write_verilog -noattr $build/spt_tile_elaborated.v" > /dev/null 2>&1; then
  tail -20 "$build/elaborate.log"
  fail "yosys could not elaborate, see $build/elaborate.log"
fi

# Compile with Icarus
echo "Compiling with Icarus"
if ! iverilog -g2012 -o "$build/reset_xcheck.vvp" -s reset_xcheck_tb "$build/rtl/spt_pkg.sv" \
    "$build/spt_tile_elaborated.v" tb/reset_xcheck_tb.sv "$build/standins.v" > "$build/compile.log" 2>&1; then
  tail -20 "$build/compile.log"
  fail "iverilog could not compile, see $build/compile.log"
fi

# Simulate from power-up with every flop unknown
echo "Simulating both resets and the link bring-up, core reset held $core_reset_cycles cycles"
if ! vvp -n "$build/reset_xcheck.vvp" "+core_reset_cycles=$core_reset_cycles" > "$build/simulation.log" 2>&1; then
  tail -20 "$build/simulation.log"
  fail "vvp stopped, see $build/simulation.log"
fi
grep -v '\$finish called' "$build/simulation.log" || true

# Judge the report
passed=$(grep -c ' pass known' "$build/simulation.log" || true)
if grep -q ' FAIL ' "$build/simulation.log" || [ "$passed" -ne 6 ]; then
  fail "$passed of 6 control outputs known after reset, $(( $(date +%s) - started )) s"
fi
echo "PASS: 6 of 6 control outputs known after reset, $(( $(date +%s) - started )) s"
