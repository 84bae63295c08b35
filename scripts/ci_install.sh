#!/usr/bin/env bash
# Checks for the installed tools and installs the Debian packages CI uses.
set -euo pipefail

missing=()
for tool in signoff verilator yosys openroad sta make git sha256sum; do
  command -v "$tool" >/dev/null || missing+=("$tool")
done
source "$(dirname "$0")/../tools/tools.sh"
for tool in "${FLOW_TOOLS[@]}"; do
  command -v "$tool" >/dev/null || missing+=("$tool")
done
if [ "${#missing[@]}" -gt 0 ]; then
  echo "ci_install: missing tools: ${missing[*]}" >&2
  exit 1
fi

packages=(python3)
need=()
for package in "${packages[@]}"; do
  dpkg -s "$package" >/dev/null 2>&1 || need+=("$package")
done
if [ "${#need[@]}" -gt 0 ]; then
  apt-get update -q
  apt-get install -y -q "${need[@]}"
fi
