#!/bin/sh
# ==============================================================================
# run_one.sh : one mutant of an own mutant list, in its own folder
# ==============================================================================
# run_one.sh LIST NAME FOLDER TEST, with MUTANT_SIM, MUTANT_SOURCES, MUTANT_FILE
# and MUTANT_TIMEOUT from mutants.mk. NAME 'unmutated' runs the RTL as it is.
# The edit must change exactly one line; a mutant whose edit does not is left
# without a run, and verdict.py reports it.
list=$1; name=$2; folder=$3; test=$4
rm -rf "$folder" && mkdir -p "$folder" && cp -r rtl "$folder/" || exit 1
if [ "$name" != unmutated ]; then
    edit=$(awk -v name="$name" '$1 == name { sub(/^[^ \t]+[ \t]+/, ""); print }' "$list")
    sed -i -e "$edit" "$folder/$MUTANT_FILE"
    diff "$MUTANT_FILE" "$folder/$MUTANT_FILE" > "$folder/edit.diff"
    [ "$(grep -c '^>' "$folder/edit.diff")" -eq 1 ] || exit 0
fi
sources=$(for source in $MUTANT_SOURCES; do
    case $source in rtl/*) printf '%s ' "$folder/$source" ;; *) printf '%s ' "$source" ;; esac
done)
timeout "$MUTANT_TIMEOUT" $MUTANT_SIM $sources "+test=$test" > "$folder/run.log" 2>&1
echo $? > "$folder/exit_status"
exit 0
