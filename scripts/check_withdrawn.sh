#!/usr/bin/env bash
# Fails if a netlist, database, DEF, LEF, GDS or Liberty file names the withdrawn two-port SRAM
#
#   scripts/check_withdrawn.sh FILE...

set -u

withdrawn="RM_IHPSG13_2P_1024x32"

if (($# == 0)); then
    echo "check_withdrawn: no file given" >&2
    exit 2
fi

status=0
for file in "$@"; do
    if [[ ! -f "$file" || ! -r "$file" ]]; then
        echo "check_withdrawn: cannot read $file" >&2
        status=2
        continue
    fi

    # Binary databases and GDS keep cell names as plain strings, so grep -a finds them; gzip files are opened first
    if [[ "$(head -c 2 "$file" | od -An -tx1 | tr -d ' ')" == "1f8b" ]]; then
        if ! gzip -t "$file" 2>/dev/null; then
            echo "check_withdrawn: $file is a damaged gzip file" >&2
            status=2
            continue
        fi
        count="$(gzip -dc "$file" | grep -acF "$withdrawn")"
    else
        count="$(grep -acF "$withdrawn" "$file")"
    fi
    if [[ ! "$count" =~ ^[0-9]+$ ]]; then
        echo "check_withdrawn: cannot search $file" >&2
        status=2
        continue
    fi
    if ((count > 0)); then
        echo "check_withdrawn: $file names $withdrawn ($count lines)" >&2
        ((status == 0)) && status=1
    else
        echo "check_withdrawn: $file clean"
    fi
done
exit "$status"
