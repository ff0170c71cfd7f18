#!/usr/bin/env bash
# ============================================================================
# install_packages.sh    Debian packages that the build and tests use
# ============================================================================
set -euo pipefail

packages="make python3 rsync"
missing=""
for package in $packages; do
  dpkg -s "$package" >/dev/null 2>&1 || missing="$missing $package"
done
if [ -n "$missing" ]; then
  apt-get update -qq
  apt-get install -y -qq $missing
fi

# Tools that no package provides on this machine must already be installed.
for command in signoff verilator openroad yosys; do
  command -v "$command" >/dev/null || { echo "missing tool: $command"; exit 1; }
done
