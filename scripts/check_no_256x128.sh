#!/bin/sh
if [ $# -eq 0 ]; then
    echo "check_no_256x128.sh: no file given" >&2
    exit 1
fi

status=0
for file in "$@"; do
    if [ ! -r "$file" ] || [ ! -f "$file" ]; then
        echo "FAIL $file: can't be read"
        status=1
        continue
    fi
    case "$file" in
        *.gz) found=$(gzip -dc "$file" | grep -a -c 256x128) ;;
        *) found=$(grep -a -c 256x128 "$file") ;;
    esac
    if [ "${found:-0}" -gt 0 ]; then
        echo "FAIL $file: names 256x128 on $found lines"
        status=1
    else
        echo "pass $file"
    fi
done
exit $status
