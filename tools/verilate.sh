#!/bin/bash
# two-state bench through the simulator's Verilator interface
#   verilate.sh build FOLDER TOP JOBS FILES.f   builds FOLDER/bench
#   verilate.sh start ones|SEED                 the run-time arguments of a start of all ones or of a random seed
set -eu
case $1 in
  build)
    exec poppy verilate --binary --timing --assert -j $4 --top-module $3 --Mdir $2 -o bench --timescale 1ns/1ps \
      --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -f $5 ;;
  start)
    if [ $2 = ones ]; then
      echo "+verilator+rand+reset+1"
    else
      echo "+verilator+rand+reset+2 +verilator+seed+$2"
    fi ;;
  *)
    echo "usage: verilate.sh build FOLDER TOP JOBS FILES.f | start ones|SEED" >&2
    exit 2 ;;
esac
