#!/bin/sh
# Own checks against known inputs
set -u
cases=tests/cases/checks
cell_lef=$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
sram_lef=$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef
status=0

# expect a pass or a fail from one check
expect() {
    want=$1
    shift
    if "$@" >/dev/null 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$want" ]; then
        echo "check_own_checks: $want as expected: $*"
    else
        echo "check_own_checks: FAIL expected $want, got $got: $*"
        status=1
    fi
}

# expect a fail that names its cause
expect_fail_at() {
    cause=$1
    shift
    if output=$("$@" 2>&1); then
        echo "check_own_checks: FAIL expected fail, got pass: $*"
        status=1
    elif printf '%s\n' "$output" | grep -qF -- "$cause"; then
        echo "check_own_checks: fail as expected, $cause: $*"
    else
        echo "check_own_checks: FAIL expected a fail at '$cause', it failed otherwise: $*"
        status=1
    fi
}

# check the first cells of five top inputs, and of any more inputs given first
first_cells() {
    python3 scripts/check_floorplan.py --level top --only first-cells --config flow/attn_top/config.mk \
        --lef $cell_lef $sram_lef --inputs clk rst_n 's_axis_tdata[0:1]' 'scan_in[0]' "$@"
}

expect fail python3 scripts/fanout_rule.py $cases/fanout_shared.v --lef $cell_lef $cases/tile_pins.lef
expect pass python3 scripts/fanout_rule.py $cases/fanout_split.v --lef $cell_lef $cases/tile_pins.lef
expect fail python3 scripts/vt_share.py $cases/vt_heavy.def
expect fail python3 scripts/vt_share.py $cases/tile_pins.lef
expect fail python3 scripts/check_flow.py --level bad --setup $cases/flow_negative.rpt:setup_wns_ps \
    --hold $cases/flow_negative.rpt:hold_wns_ps --drc $cases/flow_drc.rpt
expect fail python3 scripts/check_flow.py --level bad --setup $cases/flow_negative.rpt:missing_key \
    --hold $cases/flow_negative.rpt:hold_wns_ps --drc $cases/flow_drc.rpt

# judge the routed top on each clock, where hclk alone is negative
flow_top() {
    figures=$1
    shift
    python3 scripts/check_flow.py --level bad --setup $figures:setup_wns_clk_ps --setup $figures:setup_wns_hclk_ps \
        --hold $figures:hold_wns_clk_ps --hold $figures:hold_wns_hclk_ps "$@"
}
expect pass flow_top $cases/flow_clocks_good.rpt --drc $cases/flow_drc_clean.rpt
expect_fail_at "FAIL setup_wns_ps -179.1 at setup_wns_hclk_ps" flow_top $cases/flow_hclk_setup.rpt \
    --drc $cases/flow_drc_clean.rpt
expect_fail_at "FAIL hold_wns_ps -4 at hold_wns_hclk_ps" flow_top $cases/flow_hclk_hold.rpt \
    --drc $cases/flow_drc_clean.rpt
expect fail python3 scripts/gds_stream.py compare $cases/gds_box.gds $cases/gds_box_dated.gds
expect fail python3 scripts/gds_stream.py compare $cases/gds_box.gds $cases/gds_box_moved.gds
expect pass python3 scripts/gds_stream.py compare $cases/gds_box.gds $cases/gds_box.gds
scratch=$(mktemp -d)
cp $cases/gds_box.gds $cases/gds_box_dated.gds $scratch/
python3 scripts/gds_stream.py clear-dates $scratch/gds_box.gds >/dev/null
python3 scripts/gds_stream.py clear-dates $scratch/gds_box_dated.gds >/dev/null
expect pass python3 scripts/gds_stream.py compare $scratch/gds_box.gds $scratch/gds_box_dated.gds
expect fail python3 scripts/gds_stream.py compare $scratch/gds_box.gds $cases/gds_box_moved.gds
rm -rf $scratch
expect fail python3 scripts/unit_size.py --out /dev/null --level attn_tile $cases/missing $cases/missing.rpt
scratch=$(mktemp -d)
expect_fail_at "has no scope flat_top_tb/dut" python3 scripts/power_breakdown.py --power false --libs "" \
    --lef $cell_lef --top flat_top --tile flat_tile --top-netlist $cases/flat_top.v --top-spef $cases/flat_top.spef \
    --tile-netlist $cases/flat_tile.v --tile-spef $cases/flat_tile.spef --sdc $cases/flat_pass.sdc \
    --saif $cases/power_tile_scope.saif --scope flat_top_tb/dut --clocks clk --out $scratch
rm -rf $scratch

good=$cases/first_cell_good.def
expect pass first_cells --floorplan $good --placed $good --routed $good
expect_fail_at "s_axis_tdata[1]: data_buffer_1 (BUFx2_ASAP7_75t_R): 20.41 um of wire from the pin" \
    first_cells --floorplan $good --placed $cases/first_cell_moved.def
expect_fail_at "worst rst_n with 2 loads" first_cells --floorplan $good --placed $cases/first_cell_two_loads.def
expect_fail_at "worst scan_in[0] at 14.24 um" first_cells --floorplan $good --placed $good \
    --routed $cases/first_cell_detour.def
expect_fail_at "1 of 1 placement blockages cover the band" first_cells --floorplan $cases/first_cell_blocked.def \
    --placed $good
expect_fail_at "1 of 1 macro halos cover the band" first_cells --floorplan $cases/first_cell_blocked.def \
    --placed $good
expect_fail_at "clk pin not read" first_cells --floorplan $good --placed $cases/first_cell_unplaced.def
expect_fail_at "s_axis_tlast not in the DEF" first_cells s_axis_tlast --floorplan $good --placed $good
expect_fail_at "no LEF for BUFx4_ASAP7_75t_R" first_cells --floorplan $good --placed $good --lef $sram_lef
exit $status
