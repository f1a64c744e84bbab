#!/bin/sh
# decoder unit tests against the reference model; outputs under build/codec
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/codec
vectors=$out/vectors
sim=$out/sim
pars=${CHIEN_PARS:-"8 12 16"}

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
command -v python3 >/dev/null || { echo "FAIL: python3 not found"; exit 1; }

mkdir -p "$sim"
python3 "$root/model/ssr_ref.py" --unit-vectors "$vectors"

rtl="$root/rtl/gf13_pkg.sv $root/rtl/gf13_mul.sv $root/rtl/gf13_mul_const.sv $root/rtl/gf13_square.sv"
rtl="$rtl $root/rtl/bch_syn.sv $root/rtl/bch_kes.sv $root/rtl/bch_chien.sv"
package=$root/tests/unit/codec_vectors_pkg.sv

build() {
  name=$1
  top=$2
  shift 2
  timeout 900 verilator --binary --timing -Wno-fatal -Wno-SYNCASYNCNET -j 2 "$@" -I"$root/rtl" $rtl "$package" \
    "$root/tests/unit/$top.sv" --top-module "$top" -Mdir "$sim/$name" -o tb > "$sim/$name.build.log" 2>&1 \
    || { echo "FAIL: $name does not build (see $sim/$name.build.log)"; return 1; }
}

run() {
  name=$1
  if timeout 600 "$sim/$name/tb" +vectors="$vectors" > "$sim/$name.log" 2>&1 && grep -q '^PASS' "$sim/$name.log"; then
    grep '^PASS' "$sim/$name.log"
  else
    tail -5 "$sim/$name.log"
    echo "FAIL: $name"
    return 1
  fi
}

jobs="tb_bch_syn tb_bch_kes"
for p in $pars; do
  jobs="$jobs tb_bch_chien_$p tb_bch_decoder_$p"
done

pids=""
for job in $jobs; do
  case $job in
    tb_bch_chien_*|tb_bch_decoder_*) build "$job" "${job%_*}" -GCHIEN_PAR="${job##*_}" & ;;
    *) build "$job" "$job" & ;;
  esac
  pids="$pids $!"
  if [ "$(echo $pids | wc -w)" -ge 2 ]; then
    for pid in $pids; do wait "$pid" || exit 1; done
    pids=""
  fi
done
for pid in $pids; do wait "$pid" || exit 1; done

failed=0
for job in $jobs; do
  run "$job" || failed=1
done
[ $failed -eq 0 ] || { echo "FAIL: decoder unit tests"; exit 1; }
echo "PASS: decoder unit tests"
