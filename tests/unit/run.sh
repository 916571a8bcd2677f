#!/bin/sh
# Slice unit testbenches, each built with Verilator and run on every seed in
# SEEDS (the benches draw their stimulus with $urandom), stopping at the
# first failure
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/slice_rtl/unit}
benches=${*:-"plr_ft_station plr_rast_out plr_mreq_arb plr_list_fetch plr_range_expand plr_index_req plr_vc_miss plr_tri_queue plr_vc_lookup plr_slice"}
rtl=${RTL:-$root/rtl}
gate="$rtl/plr_clock_gate.sv $root/tb/cells/ICGx1_ASAP7_75t_L.sv"
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"

for bench in $benches; do
  case $bench in
    plr_list_fetch)   units="$rtl/plr_list_fetch.sv $rtl/plr_rf_128x64.sv $root/macros/fakeregfile_128x64.sv" ;;
    plr_range_expand) units="$rtl/plr_range_expand.sv $rtl/plr_rf_128x64.sv $root/macros/fakeregfile_128x64.sv" ;;
    plr_tri_queue)    units="$rtl/plr_tri_queue.sv $rtl/plr_sram_256x64.sv $root/macros/fakeram_256x64.sv" ;;
    plr_vc_lookup)    units="$rtl/plr_vc_lookup.sv $rtl/plr_rf_64x64.sv $root/macros/fakeregfile_64x64.sv" ;;
    plr_slice)        units="$rtl/plr_slice.sv $rtl/plr_list_fetch.sv $rtl/plr_range_expand.sv $rtl/plr_index_req.sv \
                        $rtl/plr_vc_lookup.sv $rtl/plr_vc_miss.sv $rtl/plr_tri_queue.sv $rtl/plr_rast_out.sv \
                        $rtl/plr_mreq_arb.sv $rtl/plr_ft_station.sv $rtl/plr_rf_128x64.sv $rtl/plr_rf_64x64.sv \
                        $rtl/plr_sram_256x64.sv $root/macros/fakeregfile_128x64.sv $root/macros/fakeregfile_64x64.sv \
                        $root/macros/fakeram_256x64.sv" ;;
    *)                units="$rtl/$bench.sv" ;;
  esac
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 \
    --top-module "${bench}_tb" -Mdir "$build/$bench" \
    "$root/tests/unit/${bench}_tb.sv" $units $gate > "$build/$bench.build.log" 2>&1 \
    || { echo "$bench: build failed, see $build/$bench.build.log"; exit 1; }
  for seed in $seeds; do
    log="$build/$bench.seed$seed.log"
    (cd "$root" && "$build/$bench/V${bench}_tb" +verilator+quiet +verilator+seed+$seed) > "$log" 2>&1 || true
    echo "$bench seed $seed: $(grep "BENCH" "$log" | tail -n 1)"
    if grep -q "FAIL" "$log" || ! grep -q "BENCH PASS$" "$log"; then
      echo "$bench: failed on seed $seed, see $log"
      exit 1
    fi
  done
done
