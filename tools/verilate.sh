#!/bin/bash
# two-state build through the simulator's Verilator interface: verilate.sh [Verilator options] FILES
set -eu
exec poppy verilate "$@"
