#!/usr/bin/env bash
# Key of a layout stage, from the content of what it reads.
#
#     scripts/stage_key.sh STAGE SOURCES PREVIOUS [SETTING...]
#
# SOURCES is 'base' (the design, RTL, constraints and flow, without the
# functional ECO's and the hand-off's own scripts) or 'eco' (all of those
# and the ECO's patch and scripts). The layout of the base revision is
# built from the RTL in which eco/layout_rtl/ takes the place of a file of
# the same name in rtl/, so its stages read those files under rtl/'s names. PREVIOUS is the key file of the stage
# before, or '-' for the first stage. The key is the SHA-256 of the stage's
# name, the settings, the tools' versions, the platform's configuration,
# the sources' content and the previous key, so that it follows content and
# not file dates. It fails when a file or a tool is missing.
set -eo pipefail
stage=$1
sources=$2
previous=$3
shift 3
flow_home=${FLOW_HOME:-/opt/orfs/flow}

# The scripts of the routed-database ECO rounds are read from the stage
# route-eco-1 on, so the stages before it leave them out: a change to them
# then runs the layout again from that round, not from synthesis.
late='flow/(route_eco\.tcl|eco_route\.tcl|slew_mend\.tcl|eco_reroute_nets\.txt)$'
case "$sources" in
    base) exclude='^flow/(eco_functional\.tcl|eco_timing\.tcl|eco_patch\.py|handoff/|handoff\.mk)'
        case "$stage" in
            synth|floorplan|place|cts|grt|route) exclude="$exclude|^$late" ;;
        esac ;;
    eco) exclude='^eco/design\.json$' ;;
    *) echo "stage key: sources are '$sources', not base or eco" >&2; exit 1 ;;
esac
dirs=(rtl constraints flow)
if [ "$sources" = eco ]; then
    dirs+=(eco scripts/eco_count.py)
fi

{
    echo "stage $stage"
    echo "sources $sources"
    echo "settings $*"
    echo "openroad $(openroad -version 2>/dev/null | head -n 1)"
    echo "yosys $(yosys -V | head -n 1)"
    sha256sum "$flow_home/Makefile" "$flow_home/platforms/asap7/config.mk" | cut -d' ' -f1
    # the bench's runs do not reach the layout
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d.pop("bench"); print(json.dumps(d, sort_keys=True))' design.json | sha256sum
    if [ "$sources" = eco ]; then
        python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d.pop("bench"); print(json.dumps(d, sort_keys=True))' eco/design.json | sha256sum
    fi
    find "${dirs[@]}" -type f -print | LC_ALL=C sort | grep -Ev "$exclude" | while read -r file; do
        layout_file=eco/layout_rtl/${file#rtl/}
        if [ "$sources" = base ] && [ "${file#rtl/}" != "$file" ] && [ -f "$layout_file" ]; then
            echo "$(sha256sum < "$layout_file" | cut -d' ' -f1)  $file"
        else
            sha256sum "$file"
        fi
    done
    if [ "$previous" != - ]; then
        echo "previous"
        cat "$previous"
    fi
} | sha256sum | cut -d' ' -f1
