# Runs each queued session in the background and waits for all of them. A session that fails
# shows the end of its log, and the caller's status is 1.
queued=""

queue() {
    log=$1
    shift
    "$@" > "$log" 2>&1 &
    queued="$queued $!:$log"
}

wait_all() {
    failed=0
    for entry in $queued; do
        if ! wait "${entry%%:*}"; then
            echo "FAIL: session ended with an error, log ${entry#*:}"
            grep -v '^Warning 16' "${entry#*:}" | tail -5
            failed=1
        fi
    done
    queued=""
    return $failed
}
