#!/bin/sh
# Own checks against known inputs
set -u
cases=tests/cases/checks
cell_lef=$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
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

expect fail python3 scripts/fanout_rule.py $cases/fanout_shared.v --lef $cell_lef $cases/tile_pins.lef
expect pass python3 scripts/fanout_rule.py $cases/fanout_split.v --lef $cell_lef $cases/tile_pins.lef
expect fail python3 scripts/vt_share.py $cases/vt_heavy.def
expect fail python3 scripts/vt_share.py $cases/tile_pins.lef
expect fail python3 scripts/check_flow.py --level bad --setup $cases/flow_negative.rpt:setup_wns_ps \
    --hold $cases/flow_negative.rpt:hold_wns_ps --drc $cases/flow_drc.rpt
expect fail python3 scripts/check_flow.py --level bad --setup $cases/flow_negative.rpt:missing_key \
    --hold $cases/flow_negative.rpt:hold_wns_ps --drc $cases/flow_drc.rpt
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
exit $status
