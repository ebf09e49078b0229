#!/bin/sh
# Tone engine unit bench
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

echo "run: simulate"
sed "s#^#$PWD/#" tb/engine/files.f > $out/files.f
${SIM:?the simulator command is given by make bench-engine} -f $out/files.f --top tb_engine --seed "$seed" +vectors=$out
