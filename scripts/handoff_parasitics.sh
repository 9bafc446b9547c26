#!/bin/sh
set -eu
level=$1
def=$2
out=$3
name=${4:-$level}                 # the sign-off configuration, where it is not the level's

# The sign-off's own extraction is handed over once its report shows that it
# read this DEF, by content, and annotated every net. A copy of a released
# layout counts as that layout. Otherwise the extraction alone runs again in
# a folder of the hand-off.
extracted_corners() {
  python3 - "$1/report.json" "$def" <<'EOF'
import hashlib
import json
import sys

try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError):
    sys.exit(1)
digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest()
check = report.get("checks", {}).get("parasitics", {})
if digest not in report.get("inputs", {}).values() or check.get("status") != "pass":
    sys.exit(1)
print(" ".join(item["name"] for item in check["items"]))
EOF
}

mkdir -p "$out"
folder=build/signoff/$name
if ! corners=$(extracted_corners "$folder"); then
  folder=$out/signoff
  echo "$level: the sign-off's extraction is not of $def, so it runs again in $folder" >&2
  signoff run "signoff/$name.toml" --only parasitics --out "$folder" > "$out/extraction.log" 2>&1 || true
  if ! corners=$(extracted_corners "$folder"); then
    tail -5 "$out/extraction.log" >&2
    echo "$level: no passing extraction of $def" >&2
    exit 1
  fi
fi

for corner in $corners; do
  cp "$folder/parasitics/$corner.spef" "$out/${level}_$corner.spef"
  echo "$level $corner $folder/parasitics/$corner.spef"
done
