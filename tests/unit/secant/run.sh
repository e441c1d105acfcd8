#!/bin/sh
# Builds the secant unit bench with Verilator and compares the RTL with model/secant.py and with exact crossings.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${SECANT_BUILD:-$root/build/secant}"
mkdir -p "$build"

sources="$root/rtl/svc_booth_rows.sv $root/rtl/svc_carry_save.sv $root/rtl/svc_multiply.sv $root/tb/macros/fakeram7_256x32.v $root/rtl/svc_ram_256x32.sv
  $root/rtl/svc_delay.sv $root/rtl/svc_normalize.sv $root/rtl/svc_product_sum.sv
  $root/rtl/svc_reciprocal.sv $root/rtl/svc_step_reciprocal.sv $root/rtl/svc_arctangent.sv $root/rtl/svc_azimuth.sv $root/rtl/svc_secant_loop.sv
  $root/rtl/svc_ray_gen.sv"

compile() {
  # $1 folder, $2 package file, $3 top, then further verilator options
  objects=$1
  package=$2
  top=$3
  shift 3
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style "$@" --top-module "$top" -Mdir "$objects" \
    "$package" $sources "$root/tests/unit/secant/$top.sv" > "$objects.log" 2>&1 || {
    cat "$objects.log"
    exit 1
  }
}

status=0
failed=""

# the repository's interval, then 6 and 12 from package copies
compile "$build/obj_8" "$root/rtl/svc_pkg.sv" tb_secant
for interval in 6 12; do
  mkdir -p "$build/package_$interval"
  sed "s/PIXEL_INTERVAL = [0-9]*;/PIXEL_INTERVAL = $interval;/" "$root/rtl/svc_pkg.sv" > "$build/package_$interval/svc_pkg.sv"
  compile "$build/obj_$interval" "$build/package_$interval/svc_pkg.sv" tb_secant
done

for case in horizon floor; do
  python3 "$root/tests/unit/secant/gen_vectors.py" "$case" "$build/$case"
  count=$(cat "$build/$case/count")
  for interval in 8 6 12; do
    for stall in 0 1; do
      echo "case $case, interval $interval, stalls $stall"
      if ! "$build/obj_$interval/Vtb_secant" +VECTORS="$build/$case" +COUNT="$count" +STALL="$stall"; then
        status=1
        failed="$failed $case-interval-$interval-stalls-$stall"
      fi
    done
  done
done

# hits against the exact crossing: wall rays from FAR_T at every residual scale, and the alternating grid
here="$root/tests/unit/secant"
compile "$build/obj_rays" "$root/rtl/svc_pkg.sv" tb_rays
cases=$(python3 "$here/exact_cases.py" list)
for case in $cases; do
  folder="$build/exact/$case"
  echo "case $case"
  if ! python3 "$here/exact_cases.py" write "$case" "$folder"; then
    echo "FAIL: $case: vectors not written"
    status=1
    failed="$failed $case"
  elif ! "$build/obj_rays/Vtb_rays" +VECTORS="$folder" +COUNT="$(cat "$folder/count")" > "$folder/run.log" 2>&1; then
    cat "$folder/run.log"
    echo "FAIL: $case: simulation did not finish"
    status=1
    failed="$failed $case"
  elif ! python3 "$here/exact_cases.py" check "$case" "$folder"; then
    status=1
    failed="$failed $case"
  fi
done

# svc_azimuth alone against atan2
echo "case azimuth"
azimuth_msb=$(sed -n 's/^ *input *logic *signed *\[\([0-9]*\):0\] *x,.*/\1/p' "$root/rtl/svc_azimuth.sv")

# x and y are points in the hit format before saturation, 29 bits in 2^-14 m
azimuth_fraction=14
folder="$build/azimuth"
if [ "$azimuth_msb" != 28 ]; then
  echo "FAIL: azimuth: the x port of svc_azimuth is not 29 bits wide (msb read as '$azimuth_msb')"
  status=1
  failed="$failed azimuth"
else
  azimuth_width=$((azimuth_msb + 1))
  compile "$build/obj_azimuth" "$root/rtl/svc_pkg.sv" tb_azimuth -GPOINT_WIDTH=$azimuth_width \
    -Wwarn-WIDTHEXPAND -Wwarn-WIDTHTRUNC
  if grep "tb_azimuth.sv" "$build/obj_azimuth.log" | grep "WIDTH"; then
    echo "FAIL: azimuth: the bench's points do not match the width of svc_azimuth's ports"
    status=1
    failed="$failed azimuth"
  elif ! python3 "$here/azimuth_points.py" write "$folder" --width $azimuth_width --fraction $azimuth_fraction; then
    echo "FAIL: azimuth: points not written"
    status=1
    failed="$failed azimuth"
  elif ! "$build/obj_azimuth/Vtb_azimuth" +VECTORS="$folder" +COUNT="$(cat "$folder/count")" > "$folder/run.log" 2>&1; then
    cat "$folder/run.log"
    echo "FAIL: azimuth: simulation did not finish"
    status=1
    failed="$failed azimuth"
  else
    grep latency "$folder/run.log"
    if ! python3 "$here/azimuth_points.py" check "$folder" --fraction $azimuth_fraction; then
      status=1
      failed="$failed azimuth"
    fi
  fi
fi

# two passes in one cycle must trip the loop's assertion
compile "$build/obj_collision" "$root/rtl/svc_pkg.sv" tb_collision
if ! "$build/obj_collision/Vtb_collision" +SPACING=16; then
  echo "FAIL: a legal ray spacing tripped the collision assertion"
  status=1
  failed="$failed collision"
fi
if "$build/obj_collision/Vtb_collision" +SPACING=26 > "$build/collision.log" 2>&1; then
  cat "$build/collision.log"
  echo "FAIL: rays one pass length apart did not trip the collision assertion"
  status=1
  failed="$failed collision"
else
  grep -m1 "two passes" "$build/collision.log" || true
  echo "PASS: rays one pass length apart trip the collision assertion"
fi

if [ $status -ne 0 ]; then
  echo "FAIL: secant unit bench, failing cases:$failed"
else
  echo "PASS: secant unit bench"
fi
exit $status
