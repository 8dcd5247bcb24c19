#!/usr/bin/env bash
# Hand-off views of prs_tx from a database and its sign-off parasitics into a folder
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: flow/handoff_views.sh DATABASE FOLDER SPEF_FOLDER"
    exit 1
fi

absolute() {
    case "$1" in
        /*) echo "$1" ;;
        *) echo "$PWD/$1" ;;
    esac
}

database=$(absolute "$1")
folder=$(absolute "$2")
spef_folder=$(absolute "$3")
cd "$(dirname "$0")/.."

# Sessions run side by side, one thread each, as many as NUM_THREADS allows.
sessions=${NUM_THREADS:-4}
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
modes="func shift capture"

# inputs
[ -r "$database" ] || { echo "handoff: no database $database"; exit 1; }
for corner in $corners; do
    [ -r "$spef_folder/$corner.spef" ] || { echo "handoff: no $corner.spef in $spef_folder"; exit 1; }
done
mkdir -p "$folder"
rm -f "$folder/SHA256SUMS" "$folder"/*.log "$folder"/*.failed

# parasitics
# The sign-off extraction is the hand-off SPEF. A hard link avoids a second copy where
# both folders share a file system.
for corner in $corners; do
    target=$folder/prs_tx_$corner.spef
    rm -f "$target"
    ln "$spef_folder/$corner.spef" "$target" 2>/dev/null || cp "$spef_folder/$corner.spef" "$target"
done

run() {
    local name=$1
    shift
    if env "$@" HANDOFF_DB="$database" HANDOFF_DIR="$folder" \
        openroad -no_init -threads 1 -exit flow/handoff.tcl > "$folder/$name.log" 2>&1; then
        echo "$name: $(grep -c '^\[WARNING' "$folder/$name.log" || true) warnings"
    else
        tail -20 "$folder/$name.log"
        echo "handoff: $name failed"
        touch "$folder/$name.failed"
    fi
}

# sessions
start() {
    while [ "$(jobs -rp | wc -l)" -ge "$sessions" ]; do
        wait -n
    done
    run "$@" &
}
start layout HANDOFF_VIEW=layout
for corner in $corners; do
    for mode in $modes; do
        start "timing_${mode}_$corner" HANDOFF_VIEW=timing HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
            HANDOFF_SPEF="$spef_folder/$corner.spef"
    done
done
wait
failed=$(find "$folder" -maxdepth 1 -name "*.failed" | wc -l)
if [ "$failed" -ne 0 ]; then
    echo "handoff: $failed of 10 sessions failed"
    exit 1
fi

# checksums, written last so that a failed run leaves none
cd "$folder"
sha256sum prs_tx.v prs_tx.power.v prs_tx.lef prs_tx_pins.csv prs_tx_*.lib prs_tx_*.sdc prs_tx_*.spef > SHA256SUMS
du -chL prs_tx* | tail -1
