#!/usr/bin/env bash
# Synthesis through placement with the flow's gates, then the floorplan and scan check
set -euo pipefail
cd "$(dirname "$0")/.."

make -f flow/flow.mk place floorcheck FLOW_WORK="${FLOW_WORK:-build/flow}"
