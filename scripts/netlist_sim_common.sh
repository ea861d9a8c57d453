# ------------------------------------------------------------------
# netlist_sim_common.sh   Netlist, cell models and Verilator build
# ------------------------------------------------------------------
# Sourced by the core and chip netlist simulations, which set
# check_name and out_dir first.

fail() {
  echo "$check_name FAIL: $*"
  exit 1
}

need_tools() {
  local tool
  for tool in "$@"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
  done
}

need_files() {
  local file
  for file in "$@"; do
    [ -f "$file" ] || fail "$file missing"
  done
}

# ------------------------------------------------------------------
# Kit files
# ------------------------------------------------------------------
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=$kit/sg13g2_sram/verilog
sram_core_model=$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------
# A layout database is written out as Verilog first, without the
# physical-only cells (fill, taps, decap), which have no function.
netlist_from() {
  local source=$1
  case "$source" in
    *.v)
      need_files "$source"
      netlist=$source
      ;;
    *.odb)
      need_files "$source"
      need_tools openroad
      netlist=$out_dir/$(basename "$source" .odb).v
      cat > "$out_dir/write_netlist.tcl" <<EOF
read_db $source
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    set signals 0
    foreach mterm [\$master getMTerms] {
      if {[\$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    set type [\$master getType]
    if {\$signals == 0 || [string match CORE_SPACER \$type] || [string match CORE_WELLTAP \$type]
        || [string match CORE_ANTENNA* \$type] || [string match ENDCAP* \$type]} {
      lappend physical [\$master getName]
    }
  }
}
puts "physical-only masters: \$physical"
write_verilog -remove_cells \$physical $netlist
EOF
      timeout 600 openroad -no_init -no_splash -exit "$out_dir/write_netlist.tcl" \
        > "$out_dir/write_netlist.log" 2>&1 \
        || fail "openroad could not write the netlist of $source (see $out_dir/write_netlist.log)"
      need_files "$netlist"
      ;;
    *)
      fail "netlist $source is neither .v nor .odb"
      ;;
  esac
  grep -q "^module veneer_core" "$netlist" || fail "$netlist holds no module veneer_core"
}

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------
# Zero-delay models of every cell come from Liberty through yosys. The
# clock gate, whose function is a statetable, is tb/sg13g2_slgcp_1.v.
cell_models() {
  need_files "$liberty"
  cells=$out_dir/sg13g2_cells.v
  yosys -q -l "$out_dir/cell_models.log" \
    -p "read_liberty -ignore_miss_func $liberty; opt_clean; write_verilog -noattr $cells" \
    > /dev/null 2>&1 || fail "yosys could not write cell models (see $out_dir/cell_models.log)"
  grep -q "^module sg13g2_sdfrbpq_1" "$cells" || fail "no scan flop model in $cells"
}

# ------------------------------------------------------------------
# Verilator build
# ------------------------------------------------------------------
# Two threads at most. Warnings are expected from the kit models and
# stop nothing; errors do. A build whose sources and options are
# unchanged is kept, since it takes minutes and a run takes seconds.
# The model is compiled in eight groups and without optimisation. The
# bench's initial block becomes one coroutine of 840,000 lines at the
# chip level, whose compile at -Os took 24 GB and was killed for memory
# beside a second one; a run takes seconds either way.
verilate() {
  local top=$1
  shift
  local started=$SECONDS
  local argument
  local stamp
  local options=(--binary --timing --timescale 1ns/1ps -j 2 --output-groups 8 -MAKEFLAGS OPT_FAST=-O0 -Wno-fatal -Wno-lint -Wno-style
                 -Wno-UNOPTFLAT -DFUNCTIONAL --Mdir "$out_dir/obj" --top-module "$top" -o sim)
  stamp=$( {
    echo "${options[*]} $* $(verilator --version)"
    for argument in "$@"; do
      case "$argument" in
        -I*) cat "${argument#-I}"/*.svh 2> /dev/null || true ;;
        *)   [ ! -f "$argument" ] || cat "$argument" ;;
      esac
    done
  } | sha256sum | cut -d' ' -f1 )
  build_seconds=0
  if [ -x "$out_dir/obj/sim" ] && [ "$(cat "$out_dir/obj/stamp" 2> /dev/null)" = "$stamp" ]; then
    echo "simulator in $out_dir/obj is up to date"
    return
  fi
  rm -rf "$out_dir/obj"
  if ! timeout 3600 verilator "${options[@]}" "$@" > "$out_dir/build.log" 2>&1; then
    grep -E "^%Error" "$out_dir/build.log" | head -10
    fail "Verilator could not build $top (see $out_dir/build.log)"
  fi
  [ -x "$out_dir/obj/sim" ] || fail "Verilator left no simulator in $out_dir/obj"
  echo "$stamp" > "$out_dir/obj/stamp"
  build_seconds=$((SECONDS - started))
}

# ------------------------------------------------------------------
# Chip netlist and pads
# ------------------------------------------------------------------
# The chip netlist holds the pad ring and instantiates the core as a
# block, whose own netlist is read beside it. Every pad of the chip RTL
# must stand in the netlist as the same cell on the same nets, so that
# a run through the ports of veneer_chip is a run through its pads.
io_models=$kit/sg13g2_io/verilog/sg13g2_io.v

chip_netlist_check() {
  local chip=$1
  local rtl=$2
  need_files "$chip" "$rtl" "$io_models"
  case "$chip" in
    *.v) ;;
    *)   fail "chip netlist $chip is not a Verilog file" ;;
  esac
  grep -q "^module veneer_chip" "$chip" || fail "$chip holds no module veneer_chip"
  grep -Eq "^ *veneer_core +u_core " "$chip" || fail "$chip has no veneer_core instance u_core"
  python3 - "$rtl" "$chip" > "$out_dir/pads.log" 2>&1 <<'PYTHON' \
    || { cat "$out_dir/pads.log"; fail "pads of $chip do not match $rtl"; }
import re
import sys

PAD = re.compile(r"^\s*(sg13g2_IOPad\w+)\s+\\?(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*\\?([^)]*?)\s*\)")


def pads(path):
    with open(path) as handle:
        text = handle.read()
    return {name: (cell, dict(PIN.findall(pins))) for cell, name, pins in PAD.findall(text)}


rtl_path, chip_path = sys.argv[1:]
rtl = pads(rtl_path)
chip = pads(chip_path)
differ = sorted(name for name in set(rtl) | set(chip) if rtl.get(name) != chip.get(name))
for name in differ[:10]:
    print(f"pad {name}: {rtl.get(name)} in the RTL, {chip.get(name)} in the netlist")
ports = [pins["pad"] for cell, pins in chip.values() if "pad" in pins]
if len(set(ports)) != len(ports):
    print("a port is bonded to more than one pad")
if differ or not chip or len(set(ports)) != len(ports):
    sys.exit(1)
print(f"pads: {len(chip)} instances, {len(ports)} on signal ports, the same cells and nets as {rtl_path}")
PYTHON
  cat "$out_dir/pads.log"
}
