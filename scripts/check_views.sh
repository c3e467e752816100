#!/bin/bash
# Compare a rebuilt level's views with its views of record
#
#   scripts/check_views.sh BUILT_DIR RECORD_DIR
set -uo pipefail

built=$1
record=$2
checked=0
different=0

shopt -s nullglob
files=("$record"/*.lef "$record"/*.lib "$record"/*.clock)
if [ ${#files[@]} -eq 0 ]; then
    echo "check_views: no views of record in $record" >&2
    exit 1
fi

for file in "${files[@]}"; do
    name=$(basename "$file")
    checked=$((checked + 1))
    if [ ! -f "$built/$name" ]; then
        echo "check_views: $name missing in $built"
        different=$((different + 1))
    elif cmp -s "$file" "$built/$name"; then
        echo "check_views: $name equal"
    else
        echo "check_views: $name differs, first lines:"
        diff "$file" "$built/$name" | head -6
        different=$((different + 1))
    fi
done

echo "check_views: $checked views compared, $different differ"
[ "$different" -eq 0 ]
