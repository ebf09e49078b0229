#!/bin/sh
# Tone engine unit bench in Verilator
set -e
cd "$(dirname "$0")/../.."
tones=${TONES:-300}
seed=${SEED:-1}
out=build/engine

echo "run: schedule check"
mkdir -p $out
python3 model/schedule.py --self-test --rtl $out/bfa_engine_schedule.sv > $out/schedule.log
grep -E "self-test|SCHEDULE" $out/schedule.log
if ! cmp -s $out/bfa_engine_schedule.sv rtl/bfa_engine_schedule.sv; then
  echo "run: rtl/bfa_engine_schedule.sv differs from model/schedule.py, regenerate it with --rtl"
  echo "BENCH FAIL"
  exit 1
fi

echo "run: $tones tones of vectors, seed $seed"
python3 model/engine_vectors.py --tones "$tones" --seed "$seed" --out $out

echo "run: build in $out/verilator"
mkdir -p $out/verilator
sed "s#^#$PWD/#" tb/engine/files.f > $out/verilator/files.f
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_engine \
  --Mdir $out/verilator/obj_dir -f $out/verilator/files.f \
  -o tb_engine > $out/verilator/build.log 2>&1 || { tail -20 $out/verilator/build.log; exit 1; }

echo "run: simulate"
$out/verilator/obj_dir/tb_engine +vectors=$out +verilator+seed+"$seed"
