#!/bin/bash
# Unit benches of the top control logic, each run once on the RTL and once on a planted fault.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$root/tests/unit/top_control
work=${TOP_CONTROL_WORK:-$root/build/top_control/unit}
kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell
mkdir -p "$work"

passed=0
failed=0

for tool in verilator python3; do
  if ! command -v $tool >/dev/null; then
    echo "FAIL: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

range_sources=(rtl/svc_sync.sv rtl/svc_reset_control.sv rtl/svc_async_fifo.sv rtl/svc_range_ingress.sv)
grid_sources=("${range_sources[@]}" rtl/svc_range_filter.sv rtl/svc_grid_copy.sv rtl/svc_ram_256x32.sv tb/macros/fakeram7_256x32.v)
parser_sources=(rtl/svc_pkg.sv rtl/svc_command_parser.sv)
test_sources=(rtl/svc_clock_gate.sv rtl/svc_clock_mux.sv rtl/svc_test_control.sv -v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $kit/asap7sc7p5t_AO_RVT_TT_201020.v -v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v)

# build NAME TOP SOURCES...: compile a bench into $work/NAME
build() {
  local name=$1
  local top=$2
  shift 2
  (cd "$root" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module "$top" -Mdir "$work/$name" "$@" "$bench/$top.sv" -j 2) > "$work/$name.build.log" 2>&1
}

# run NAME TOP EXPECT ARGS...: EXPECT is PASS on the RTL and FAIL on a planted fault
run() {
  local name=$1
  local top=$2
  local expect=$3
  shift 3
  local log=$work/$name.log
  if [ ! -x "$work/$name/V$top" ]; then
    echo "FAIL: $name did not build, see $work/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  timeout 600 "$work/$name/V$top" "$@" > "$log" 2>&1
  local verdict
  verdict=$(grep -E "^(PASS|FAIL): $top" "$log" | tail -1 | cut -d: -f1)
  if [ "$verdict" = "$expect" ]; then
    echo "ok: $name ($(grep -E "^(PASS|FAIL): $top" "$log" | tail -1))"
    passed=$((passed + 1))
  else
    echo "FAIL: $name gave '${verdict:-no verdict}', expected $expect, see $log"
    failed=$((failed + 1))
  fi
}

# fault NAME FILE SED: copy one RTL file with a planted fault
fault() {
  local directory=$work/$1
  mkdir -p "$directory"
  sed -e "$3" "$root/rtl/$2" > "$directory/$2"
  if cmp -s "$root/rtl/$2" "$directory/$2"; then
    echo "FAIL: fault $1 changed nothing in $2"
    failed=$((failed + 1))
  fi
}

# model vectors
for shift in 0 2 7; do
  python3 "$root/model/range_filter.py" --seed $((shift + 11)) --views 5 --samples 500 --shift $shift \
    --samples-out "$work/samples_$shift.hex" --expected-out "$work/expected_$shift.hex"
done

# range FIFO and its resets
build range_fifo tb_range_fifo "${range_sources[@]}"
run range_fifo tb_range_fifo PASS
fault fault_fifo svc_async_fifo.sv 's/assign write_request = write_state == REQUEST;/assign write_request = write_reset;/; s/assign read_request = read_state == REQUEST;/assign read_request = read_reset;/; s/ || write_state != IDLE//; s/ || read_state != IDLE//'
build fault_fifo tb_range_fifo rtl/svc_sync.sv rtl/svc_reset_control.sv "$work/fault_fifo/svc_async_fifo.sv" rtl/svc_range_ingress.sv
run fault_fifo tb_range_fifo FAIL
fault fault_clear svc_async_fifo.sv 's/assign write_clear = /assign write_clear = write_reset || /; s/assign read_clear = /assign read_clear = read_reset || /'
build fault_clear tb_range_fifo rtl/svc_sync.sv rtl/svc_reset_control.sv "$work/fault_clear/svc_async_fifo.sv" rtl/svc_range_ingress.sv
run fault_clear tb_range_fifo FAIL
fault fault_abort svc_async_fifo.sv 's/if (read_acknowledge_seen) begin/if (read_acknowledge_seen || write_reset) begin/; s/if (write_acknowledge_seen) begin/if (write_acknowledge_seen || read_reset) begin/'
build fault_abort tb_range_fifo rtl/svc_sync.sv rtl/svc_reset_control.sv "$work/fault_abort/svc_async_fifo.sv" rtl/svc_range_ingress.sv
run fault_abort tb_range_fifo FAIL
fault fault_hold svc_async_fifo.sv 's/ || read_request_seen || write_acknowledge;/ || read_request_seen;/; s/ || write_request_seen || read_acknowledge;/ || write_request_seen;/'
build fault_hold tb_range_fifo rtl/svc_sync.sv rtl/svc_reset_control.sv "$work/fault_hold/svc_async_fifo.sv" rtl/svc_range_ingress.sv
run fault_hold tb_range_fifo FAIL

# range filter and grids against the model
build range_grid tb_range_grid "${grid_sources[@]}"
for shift in 0 2 7; do
  run range_grid tb_range_grid PASS +samples="$work/samples_$shift.hex" +expected="$work/expected_$shift.hex" +shift=$shift
done
run range_grid tb_range_grid PASS +range_pulse
build fault_clear_grid tb_range_grid rtl/svc_sync.sv rtl/svc_reset_control.sv "$work/fault_clear/svc_async_fifo.sv" rtl/svc_range_ingress.sv rtl/svc_range_filter.sv rtl/svc_grid_copy.sv rtl/svc_ram_256x32.sv tb/macros/fakeram7_256x32.v
run fault_clear_grid tb_range_grid FAIL +range_pulse
fault fault_grid svc_grid_copy.sv 's/end else if (word_valid) begin/end else if (1'"'"'b0) begin/'
build fault_grid tb_range_grid "${range_sources[@]}" rtl/svc_range_filter.sv "$work/fault_grid/svc_grid_copy.sv" rtl/svc_ram_256x32.sv tb/macros/fakeram7_256x32.v
run fault_grid tb_range_grid FAIL +samples="$work/samples_2.hex" +expected="$work/expected_2.hex" +shift=2
fault fault_filter svc_range_filter.sv 's/assign start = head_valid \&\& !hold \&\& !write_valid \&\& !conflict;/assign start = head_valid \&\& !hold \&\& !write_valid;/'
build fault_filter tb_range_grid "${range_sources[@]}" "$work/fault_filter/svc_range_filter.sv" rtl/svc_grid_copy.sv rtl/svc_ram_256x32.sv tb/macros/fakeram7_256x32.v
run fault_filter tb_range_grid FAIL +samples="$work/samples_2.hex" +expected="$work/expected_2.hex" +shift=2

# command parser
build parser tb_command_parser "${parser_sources[@]}"
run parser tb_command_parser PASS
fault fault_parser svc_command_parser.sv 's/assign status_next = (cmd_status \& ~clear_mask) | events;/assign status_next = (cmd_status | events) \& ~clear_mask;/'
build fault_parser tb_command_parser rtl/svc_pkg.sv "$work/fault_parser/svc_command_parser.sv"
run fault_parser tb_command_parser FAIL

# phase counter and group clocks
build test_control tb_test_control "${test_sources[@]}"
run test_control tb_test_control PASS
fault fault_test svc_test_control.sv 's/if (!rst_n || !shift || phase == 3.d4) begin/if (!rst_n || phase == 3'"'"'d4) begin/'
build fault_test tb_test_control rtl/svc_clock_gate.sv rtl/svc_clock_mux.sv "$work/fault_test/svc_test_control.sv" -v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $kit/asap7sc7p5t_AO_RVT_TT_201020.v -v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v
run fault_test tb_test_control FAIL

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
