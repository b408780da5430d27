#!/bin/sh
# ============================================================================
# stamp.sh : content stamp of a flow stage's inputs
# ============================================================================

# stamp.sh check STAMP INPUT... writes the sums of the inputs to STAMP.new
# and succeeds when STAMP holds the same. stamp.sh keep STAMP makes the new
# sums the stamp once the stage has run. An input is a file, FILE@Section
# for one ruled section of a makefile, or =TEXT for a setting.

set -eu

command=$1
stamp=$2
shift 2

case $command in
  keep)
    mv "$stamp.new" "$stamp"
    exit 0
    ;;
  check)
    ;;
  *)
    echo "stamp.sh: unknown command $command" >&2
    exit 2
    ;;
esac

mkdir -p "$(dirname "$stamp")"
: > "$stamp.new"
for input in "$@"; do
  case $input in
    =*)
      printf '%s  setting\n' "$(printf '%s' "${input#=}" | sha256sum | cut -d' ' -f1)" >> "$stamp.new"
      ;;
    *@*)
      file=${input%@*}
      section=${input#*@}
      # The section runs from its ruled title to the next ruled title.
      text=$(awk -v title="# $section" '
        /^# =+$/ || /^# -+$/ { rule = 1; next }
        rule && /^# / { inside = ($0 == title); found += inside; rule = 0; next }
        { rule = 0 }
        inside { print }
        END { if (!found) exit 1 }' "$file") || {
        echo "stamp.sh: no section '$section' in $file" >&2
        exit 2
      }
      printf '%s  %s\n' "$(printf '%s' "$text" | sha256sum | cut -d' ' -f1)" "$input" >> "$stamp.new"
      ;;
    *)
      if [ ! -f "$input" ]; then
        echo "stamp.sh: missing input $input" >&2
        exit 2
      fi
      sha256sum "$input" >> "$stamp.new"
      ;;
  esac
done

[ -f "$stamp" ] && cmp -s "$stamp" "$stamp.new"
