#!/bin/bash
# removes each flow stage whose inputs changed in content since the stage was last checked, so that make
# redoes it and all that follows. usage: stale_stages.sh RESULTS_DIR STAGE:FILE ...
# each stage keeps a digest of its input files in RESULTS_DIR/STAGE.inputs. a stage that has a database but
# no digest yet falls back on the files' dates once, and then records the digest.
set -euo pipefail
results=$1
shift
declare -A files
for pair in "$@"; do
  stage=${pair%%:*}
  files[$stage]+=" ${pair#*:}"
done
for stage in "${!files[@]}"; do
  odb=$results/$stage.odb
  record=$results/$stage.inputs
  digest=$(for file in ${files[$stage]}; do
    [ -f "$file" ] || { echo "stale_stages: missing input $file of $stage" >&2; exit 1; }
    printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
  done)
  stale=0
  if [ -f "$odb" ]; then
    if [ -f "$record" ]; then
      [ "$digest" = "$(cat "$record")" ] || stale=1
    else
      for file in ${files[$stage]}; do
        [ "$file" -nt "$odb" ] && stale=1
      done
    fi
  fi
  if [ $stale = 1 ]; then
    echo "stale: $odb"
    rm -f "$odb"
  fi
  mkdir -p "$results"
  printf '%s\n' "$digest" > "$record"
done
