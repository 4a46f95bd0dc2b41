#!/usr/bin/env bash
# ECO with new cells on the routed database (flow/eco_route.tcl): the launch
# register search, the shift-mode search, then the moves, insertion and
# route, run again with the net of each pin that the detailed router finds
# without an access point (DRT-1231)
set -u -o pipefail
build=${BUILD_DIR:?}
logs=$build/logs
openroad=${OPENROAD:-openroad -no_init -exit}
attempts=4
mkdir -p "$logs"
rm -f "$build/eco_route_shift.pins" "$build/eco_route_extra.pins" "$build/eco_route_skew.moves" "$build/10_eco_route.odb"
touch "$build/eco_route_extra.pins"

# Launch registers of the remaining setup misses, decided in the functional mode
if ! ECO_SKEW_FIND="$build/eco_route_skew.moves" \
    $openroad flow/eco_route.tcl > "$logs/10_eco_route_skew.log" 2>&1; then
    tail -n 20 "$logs/10_eco_route_skew.log"
    echo "eco_route: the launch register search failed"
    exit 1
fi
grep "^ECO route" "$logs/10_eco_route_skew.log"

if ! SDC_FILE=constraints/shift.sdc ECO_FIND_ONLY="$build/eco_route_shift.pins" ECO_SKEW_MOVES="$build/eco_route_skew.moves" \
    $openroad flow/eco_route.tcl > "$logs/10_eco_route_shift.log" 2>&1; then
    tail -n 20 "$logs/10_eco_route_shift.log"
    echo "eco_route: the shift-mode search failed"
    exit 1
fi
grep "^ECO route" "$logs/10_eco_route_shift.log"

for attempt in $(seq 1 $attempts); do
    log="$logs/10_eco_route_$attempt.log"
    ECO_SHIFT_PINS="$build/eco_route_shift.pins" ECO_EXTRA_PINS="$build/eco_route_extra.pins" \
        ECO_SKEW_MOVES="$build/eco_route_skew.moves" \
        $openroad flow/eco_route.tcl > "$log" 2>&1
    status=$?
    grep "^ECO route" "$log"
    if [ "$status" -eq 0 ] && [ -s "$build/10_eco_route.odb" ]; then
        if grep -q "nothing to insert" "$log"; then
            exit 0
        fi
        # The detailed route must end with no violation
        last=$(grep "DRT-0199" "$log" | tail -n 1)
        echo "eco_route: attempt $attempt: $last"
        if ! echo "$last" | grep -q -E "Number of violations = 0\.?$"; then
            rm -f "$build/10_eco_route.odb"
            echo "eco_route: the detailed route left violations"
            exit 1
        fi
        exit 0
    fi
    pin=$(grep -o -E "Pin [^ ]+ does not have access point" "$log" | head -n 1 | awk '{print $2}')
    if [ -z "$pin" ]; then
        tail -n 30 "$log"
        echo "eco_route: attempt $attempt failed, not on a pin access"
        exit 1
    fi
    if grep -q -x -F "$pin" "$build/eco_route_extra.pins"; then
        echo "eco_route: $pin has no access point again after its net was routed again"
        exit 1
    fi
    echo "eco_route: attempt $attempt stopped on $pin without an access point; its net is routed again"
    echo "$pin" >> "$build/eco_route_extra.pins"
done
echo "eco_route: no clean route in $attempts attempts"
exit 1
