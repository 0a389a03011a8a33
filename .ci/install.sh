#!/usr/bin/env bash
set -euo pipefail

missing=()

# The EDA tools, the kits and signoff belong to the machine; they are checked here and never installed.
require() {
  if ! command -v "$1" > /dev/null 2>&1; then
    echo "install: $1 is not on PATH: $2" >&2
    missing+=("$1")
  fi
}

require_path() {
  if [ ! -e "$1" ]; then
    echo "install: $1 does not exist: $2" >&2
    missing+=("$1")
  fi
}

# version of a tool that the checks were written against
require_version() {
  local found
  found=$("$1" "$2" 2>&1 | head -n 1) || true
  if ! grep -q -- "$3" <<< "$found"; then
    echo "install: $1 reports '$found', expected $3" >&2
    missing+=("$1 $3")
  fi
}

# ordinary tools from Debian's packages, installed when absent
apt_updated=0
apt_install() {
  local command=$1 package=$2
  if command -v "$command" > /dev/null 2>&1; then
    return
  fi
  echo "install: $command missing, installing Debian's $package"
  if [ $apt_updated -eq 0 ]; then
    DEBIAN_FRONTEND=noninteractive apt-get update -q
    apt_updated=1
  fi
  DEBIAN_FRONTEND=noninteractive apt-get install -y -q --no-install-recommends "$package"
}

apt_install make make
apt_install tclsh tcl
apt_install sha256sum coreutils
apt_install cmp diffutils
apt_install grep grep
apt_install sed sed
apt_install gawk gawk
apt_install bc bc
apt_install /usr/bin/time time

require openroad "the partition and top flows and tests/check_floorplan.tcl run in it"
require yosys "synthesis"
require verilator "the benches of signoff run --only bench"
require iverilog "the four-state simulation"
require signoff "the sign-off command, /usr/local/bin/signoff"
require python3 "the model tests"
if [ ${#missing[@]} -eq 0 ]; then
  require_version verilator --version "Verilator 5\.046"
  require_version iverilog -V "Icarus Verilog version 13\."
  require_version yosys -V "Yosys 0\.69"
fi

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
require_path "$FLOW_HOME/Makefile" "OpenROAD-flow-scripts, which the flows drive"
require_path "$FLOW_HOME/platforms/sky130hd/config.mk" "the flow's sky130hd platform"
require_path "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" "the standard cells"
require_path "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef" \
  "the zone SRAM"
require_path /opt/signoff/sdc.tcl "the SDC helpers that the constraints source"

if [ ${#missing[@]} -gt 0 ]; then
  echo "install: missing ${missing[*]}" >&2
  exit 1
fi
echo "install: every tool and kit that make ci uses is present"
