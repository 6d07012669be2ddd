#!/bin/bash
# Simulation hook
set -euo pipefail

file_list=$1
top=$2
shift 2

# Run zero-delay from an unknown start, with the SRAM models' specify blocks off
exec "${SIMULATOR:-poppy}" sim -f "$file_list" --top "$top" --seed "${SEED:-1}" --threads "${THREADS:-4}" \
    -nospecify --timescale 1ns/1ps "$@"
