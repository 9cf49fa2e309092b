#!/bin/sh
# ============================================================================
# input_hash.sh : content stamp of a stage's inputs
# ============================================================================
# The stamp file is rewritten only when the inputs' content changes, so make
# redoes a stage after an edit and not after a mere touch.

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new="$stamp.new"
: > "$new"
for input in "$@"; do
    case "$input" in
        *=*) echo "setting $input" >> "$new" ;;
        *)   if [ ! -f "$input" ]; then echo "missing input $input" >&2; rm -f "$new"; exit 1; fi
             sha256sum "$input" >> "$new" ;;
    esac
done
if cmp -s "$new" "$stamp"; then
    rm -f "$new"
else
    mv "$new" "$stamp"
fi
