#!/bin/bash
# ============================================================================
# activity_checks.sh : register activity figures on hand-written dumps
# ============================================================================
# usage: tests/activity_checks.sh [WORK_DIR], from the project's root

work=${1:-build/activity/tests}
mkdir -p "$work"
passed=0
failed=0

# ============================================================================
# Inputs
# ============================================================================
# Eight core_clk edges at 500, 1500 .. 7500 ps, core_rst_n high from edge 2.
# count[1:0] counts up at edges 2 to 8; flag, behind the clock gate and a
# buffer, rises at edge 4 and glitches low between edges 6 and 7. ENA is
# high before edges 4 and 8 alone.
#
#   edge           1  2  3  4  5  6  7  8  (end)
#   count before   0  0  1  2  3  0  1  2  3
#   flag before    0  0  0  0  1  1  1  1  1
#   ENA before     x  0  0  1  0  0  0  1

cat > "$work/netlist.v" <<'EOF'
module xcc(core_clk, core_rst_n, scan_en);
  input core_clk;
  input core_rst_n;
  input scan_en;
  DFFHQNx1_ASAP7_75t_R \u_unit.count[0]$_SDFF_PP0_  (
    .QN(_01_),
    .CLK(core_clk),
    .D(_11_)
  );
  DFFHQNx1_ASAP7_75t_R \u_unit.count[1]$_SDFF_PP0_  (
    .QN(_02_),
    .CLK(core_clk),
    .D(_12_)
  );
  DFFHQNx1_ASAP7_75t_R \u_unit.flag$_DFFE_PP_  (
    .QN(_03_),
    .CLK(_21_),
    .D(_13_)
  );
  BUFx2_ASAP7_75t_R _22_ (
    .A(_20_),
    .Y(_21_)
  );
  ICGx1_ASAP7_75t_R \u_unit.u_icg.u_cell  (
    .GCLK(_20_),
    .CLK(core_clk),
    .ENA(_30_),
    .SE(scan_en)
  );
endmodule
EOF

# RTL form: the registers change in the step of their edge
cat > "$work/rtl.vcd" <<'EOF'
$timescale 1ps $end
$scope module xcc_tb $end
$scope module dut $end
$var wire 1 ! core_clk $end
$var wire 1 " core_rst_n $end
$scope module u_unit $end
$var reg 2 # count [1:0] $end
$var reg 1 $ flag $end
$scope module u_icg $end
$scope module u_cell $end
$var wire 1 % ENA $end
$var wire 1 & GCLK $end
$var wire 1 ! CLK $end
$upscope $end
$upscope $end
$upscope $end
$upscope $end
$upscope $end
$enddefinitions $end
#0
$dumpvars
0!
0"
b0 #
0$
x%
0&
$end
#500
1!
#1000
0!
0%
#1200
1"
#1500
1!
b1 #
#2000
0!
#2500
1!
b10 #
#2600
1%
#3000
0!
#3500
1!
1&
b11 #
1$
0%
#4000
0!
0&
#4500
1!
b0 #
#5000
0!
#5500
1!
b1 #
#6000
0!
#6200
0$
#6300
1$
#6500
1!
b10 #
#6600
1%
#7000
0!
#7500
1!
1&
b11 #
0%
#8000
0!
0&
EOF

# Netlist form: QN pins, 10 ps behind the edge
cat > "$work/netlist.vcd" <<'EOF'
$timescale 1ps $end
$scope module xcc_tb $end
$scope module dut $end
$var wire 1 ! core_clk $end
$var wire 1 " core_rst_n $end
$var wire 1 # _01_ $end
$var wire 1 $ _02_ $end
$var wire 1 % _03_ $end
$var wire 1 & _30_ $end
$var wire 1 ' _20_ $end
$var wire 1 ( _21_ $end
$scope module u_unit.count[0]$_SDFF_PP0_ $end
$var wire 1 # QN $end
$var wire 1 ! CLK $end
$upscope $end
$scope module u_unit.count[1]$_SDFF_PP0_ $end
$var wire 1 $ QN $end
$var wire 1 ! CLK $end
$upscope $end
$scope module u_unit.flag$_DFFE_PP_ $end
$var wire 1 % QN $end
$var wire 1 ( CLK $end
$upscope $end
$scope module u_unit.u_icg.u_cell $end
$var wire 1 & ENA $end
$var wire 1 ' GCLK $end
$var wire 1 ! CLK $end
$upscope $end
$upscope $end
$upscope $end
$enddefinitions $end
#0
$dumpvars
0!
0"
1#
1$
1%
x&
0'
0(
$end
#500
1!
#1000
0!
0&
#1200
1"
#1500
1!
#1510
0#
#2000
0!
#2500
1!
#2510
1#
0$
#2600
1&
#3000
0!
#3500
1!
1'
1(
#3510
0#
0%
0&
#4000
0!
0'
0(
#4500
1!
#4510
1#
1$
#5000
0!
#5500
1!
#5510
0#
#6000
0!
#6200
1%
#6300
0%
#6500
1!
#6510
1#
0$
#6600
1&
#7000
0!
#7500
1!
1'
1(
#7510
0#
0&
#8000
0!
0'
0(
EOF

# ============================================================================
# Checks
# ============================================================================

analyse() {
    local name=$1 vcd=$2
    shift 2
    python3 scripts/register_activity.py "$vcd" --netlist "$work/netlist.v" --out "$work/$name" "$@" \
        > "$work/$name.log" 2>&1
}

# figures of one run against the answers: count[0] count[1] flag enable
figures() {
    local out=$1
    for register in 'u_unit.count[0]' 'u_unit.count[1]' 'u_unit.flag'; do
        awk -F'\t' -v name="$register" '$1 == name {printf "%s ", $4}' "$out/registers.tsv"
    done
    awk -F'\t' '$1 == "u_unit.u_icg.u_cell" {printf "%s %s", $5, $6}' "$out/gates.tsv"
}

report() {
    local name=$1 result=$2 text=$3
    if [ "$result" = pass ]; then
        passed=$((passed + 1))
        echo "pass  $name: $text"
    else
        failed=$((failed + 1))
        echo "FAIL  $name: $text"
    fi
}

# the script must give exactly the answers
expect_figures() {
    local name=$1 answers=$2 vcd=$3
    shift 3
    if ! analyse "$name" "$vcd" "$@"; then
        report "$name" fail "the script failed: $(tail -1 "$work/$name.log")"
        return
    fi
    local got
    got=$(figures "$work/$name")
    if [ "$got" = "$answers" ]; then
        report "$name" pass "$got"
    else
        report "$name" fail "got '$got', expected '$answers'"
    fi
}

# the answers must not hold on a planted dump
expect_wrong() {
    local name=$1 answers=$2 vcd=$3
    shift 3
    analyse "$name" "$vcd" "$@"
    local got
    got=$(figures "$work/$name")
    if [ "$got" = "$answers" ]; then
        report "$name" fail "the planted change went unseen ($got)"
    else
        report "$name" pass "got '$got' against the answers '$answers'"
    fi
}

# the script must exit non-zero and name the fault
expect_error() {
    local name=$1 pattern=$2 vcd=$3
    shift 3
    if analyse "$name" "$vcd" "$@"; then
        report "$name" fail "the script passed"
    elif ! grep -q -- "$pattern" "$work/$name.log"; then
        report "$name" fail "the script failed without naming the fault ($pattern)"
    else
        report "$name" pass "$(grep -m1 -- "$pattern" "$work/$name.log")"
    fi
}

# Window from the reset, edges 2 to 8
expect_figures rtl_after_reset "7 3 1 0.2857 0.2857" "$work/rtl.vcd"
expect_figures netlist_after_reset "7 3 1 0.2857 0.2857" "$work/netlist.vcd"

# Edges 3 to 6, the edges from 2 to 5 ns (3 to 5), and edges 3 to 8, which
# the end of the dump closes
expect_figures rtl_edges "4 2 1 0.2500 0.2500" "$work/rtl.vcd" --edges 3:6
expect_figures netlist_edges "4 2 1 0.2500 0.2500" "$work/netlist.vcd" --edges 3:6
expect_figures rtl_time "3 2 1 0.3333 0.3333" "$work/rtl.vcd" --window 2:5
expect_figures rtl_edges_to_end "6 3 1 0.3333 0.3333" "$work/rtl.vcd" --edges 3:8

# count at 3 before edge 4, one step early: count[0] then changes at
# edges 2 and 5 to 8 only
sed -e '/^#2600$/a b11 #' "$work/rtl.vcd" > "$work/planted.vcd"
expect_wrong planted_change "7 3 1 0.2857 0.2857" "$work/planted.vcd"

# Broken dumps
head -c -2 "$work/rtl.vcd" > "$work/cut_in_line.vcd"
expect_error cut_in_line "cut short" "$work/cut_in_line.vcd"
sed -e "/^#6000$/,\$d" "$work/rtl.vcd" > "$work/cut_before_end.vcd"
expect_error cut_before_end "before the end of the window" "$work/cut_before_end.vcd" --edges 3:8
head -n 12 "$work/rtl.vcd" > "$work/cut_header.vcd"
expect_error cut_header "header ends" "$work/cut_header.vcd"
grep -v ' core_clk ' "$work/rtl.vcd" > "$work/no_clock.vcd"
expect_error no_clock "no one-bit clock" "$work/no_clock.vcd"
sed -e 's/ flag / other /' "$work/rtl.vcd" > "$work/no_register.vcd"
expect_error no_register "1 of 3 registers are not in the VCD" "$work/no_register.vcd"
expect_error window_empty "no edge of core_clk" "$work/rtl.vcd" --window 2.6:3.4

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
