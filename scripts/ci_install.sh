#!/usr/bin/env bash
# Install and check what the continuous integration uses
set -euo pipefail

# Install the Debian packages that the scripts call
packages=(make python3 rsync)
missing=()
for package in "${packages[@]}"; do
  if ! dpkg -s "$package" >/dev/null 2>&1; then
    missing+=("$package")
  fi
done
if [ "${#missing[@]}" -ne 0 ]; then
  echo "installing: ${missing[*]}"
  apt-get update
  DEBIAN_FRONTEND=noninteractive apt-get install -y --no-install-recommends "${missing[@]}"
fi

# Check the machine's own tools
status=0
tool_commands=$(sed -n -E 's/^(SYNTH|PNR|SIM|EQUIV) := //p' tools/tools.mk)
for command in signoff openroad verilator yosys klayout $tool_commands; do
  if command -v "$command" >/dev/null 2>&1; then
    echo "found: $command"
  else
    echo "missing: $command"
    status=1
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "${FLOW_HOME}/platforms/asap7" ]; then
  echo "missing: the flow's ASAP7 platform under \$FLOW_HOME"
  status=1
fi
exit "$status"
