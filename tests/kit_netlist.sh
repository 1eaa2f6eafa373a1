#!/usr/bin/env bash
set -uo pipefail
odb=$1
out=$2
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

[ -f "$odb" ] || { echo "no database $odb"; exit 1; }
[ -d "$kit" ] || { echo "no cell models in $kit"; exit 1; }

# NETLIST
rm -f "$out/netlist.v"
printf 'read_db %s\nwrite_verilog %s\n' "$odb" "$out/netlist.v" > "$out/write_netlist.tcl"
taskset -c "${CHECK_CORES:-12-14}" openroad -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
  && [ -s "$out/netlist.v" ] || { tail -n 5 "$out/write_netlist.log"; echo "netlist not written from $odb"; exit 1; }

# The kit ships RVT models only, so LVT and SLVT instances are renamed to their RVT twins.
sed -E 's/^( *[A-Za-z0-9_]+)_ASAP7_75t_(L|SL) /\1_ASAP7_75t_R /' "$out/netlist.v" > "$out/netlist_rvt.v" || exit 1

# CELL MODELS
# Every model file repeats the same primitives, which are taken once, and the clock gate
# comes from the own model.
awk '
  /^primitive / { name = $2; sub(/\(.*/, "", name); skip = (name in seen); seen[name] = 1 }
  /^module ICGx1_ASAP7_75t_R[ (]/ { skip = 1 }
  { if (!skip) print }
  /^endprimitive/ || /^endmodule/ { skip = 0 }
' "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$kit/empty.v" > "$out/cells.v" || exit 1
