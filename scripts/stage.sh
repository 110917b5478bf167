#!/usr/bin/env bash
# A step of make signoff, keyed by the content of its inputs.
#   scripts/stage.sh NAME [--in PATHS] [--out PATHS] [--text TEXT] [--pass PATTERN] -- COMMAND...
# The key is a hash over every input file (folders are read whole) and the
# text. When the key equals the one kept from the step's last success and
# every output is there, the step is kept; otherwise it runs, and its key is
# kept only when the command ends without error, every output exists and,
# with --pass, its log holds the pattern. Each event goes to
# build/signoff_times.txt with the elapsed time and the largest resident
# memory of any one process of the step.
set -uo pipefail

name=$1
shift
inputs=()
outputs=()
text=""
pass=""
while [ $# -gt 0 ]; do
    case $1 in
        --in) read -r -a more <<< "$2"; inputs+=("${more[@]}"); shift 2 ;;
        --out) read -r -a more <<< "$2"; outputs+=("${more[@]}"); shift 2 ;;
        --text) text="$text$2"$'\n'; shift 2 ;;
        --pass) pass=$2; shift 2 ;;
        --) shift; break ;;
        *) echo "stage $name: argument not understood: $1" >&2; exit 2 ;;
    esac
done
[ $# -gt 0 ] || { echo "stage $name: no command" >&2; exit 2; }

# make -n runs recipe lines that name $(MAKE), as these do
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [[ $flags != -* && $flags == *n* ]]; then
    echo "stage $name: $*"
    exit 0
fi

keys=build/stages
times=build/signoff_times.txt
mkdir -p "$keys"
log_event() {
    echo "$(date -u +%FT%TZ) $name: $*" >> "$times"
    echo "stage $name: $*"
}

# key
# OpenSTA writes a design's set_timing_derate lines in an order that changes
# from run to run (the floorplan's SDC in r14), so an SDC that a step wrote
# is hashed with those lines sorted, after the rest in their own order.
# Sources keep their plain hash, since their order can matter.
written_sdc() {
    local path=$1
    [ -r "$path" ] || return 1
    { grep -v '^set_timing_derate' "$path" || true; grep '^set_timing_derate' "$path" | LC_ALL=C sort || true; } \
        | sha256sum | sed "s#-\$#$path (derate lines sorted)#"
}
listing=$(mktemp)
trap 'rm -f "$listing"' EXIT
for path in "${inputs[@]}"; do
    if [ -d "$path" ]; then
        find "$path" -type f -print0 | sort -z | xargs -0 -r sha256sum >> "$listing" || exit 1
    elif [ -f "$path" ] && [[ $path == build/*.sdc ]]; then
        written_sdc "$path" >> "$listing" || exit 1
    elif [ -f "$path" ]; then
        sha256sum "$path" >> "$listing" || exit 1
    else
        log_event "input $path is missing"
        exit 1
    fi
done
key=$( { cat "$listing"; printf '%s' "$text"; } | sha256sum | cut -c1-16)

kept=1
[ "$(cat "$keys/$name.key" 2>/dev/null)" = "$key" ] || kept=0
for path in "${outputs[@]}"; do
    [ -e "$path" ] || kept=0
done
if [ $kept = 1 ]; then
    log_event "kept, key $key"
    exit 0
fi

# run
rm -f "$keys/$name.key"
cp "$listing" "$keys/$name.inputs"
printf '%s' "$text" >> "$keys/$name.inputs"
log_event "started, key $key"
usage=$(mktemp)
output=$keys/$name.log
/usr/bin/time -f "%e %M" -o "$usage" "$@" 2>&1 | tee "$output"
status=${PIPESTATUS[0]}
read -r seconds peak < <(tail -1 "$usage")
rm -f "$usage"
spent=$(printf '%d min %02d s, peak %.1f GB' $(( ${seconds%.*} / 60 )) $(( ${seconds%.*} % 60 )) \
    "$(echo "$peak / 1048576" | bc -l)")
if [ "$status" != 0 ]; then
    log_event "failed with status $status after $spent"
    exit 1
fi
for path in "${outputs[@]}"; do
    if [ ! -e "$path" ]; then
        log_event "output $path is missing after $spent"
        exit 1
    fi
done
if [ -n "$pass" ] && ! grep -q -- "$pass" "$output"; then
    log_event "no '$pass' in its log after $spent"
    exit 1
fi
echo "$key" > "$keys/$name.key"
log_event "done in $spent, key $key"
