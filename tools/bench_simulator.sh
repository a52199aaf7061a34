#!/usr/bin/env bash
# Godavari-BRC bench run in Poppy, called by tb/run.sh as its second simulator

set -u
files=$1
log=$2
shift 2
poppy sim -f "$files" -DFUNCTIONAL +incdir+tb --top godavari_tb --seed "${POPPY_SEED:-1}" --threads 1 "$@" > "$log" 2>&1
