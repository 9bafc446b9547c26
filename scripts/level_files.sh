#!/bin/sh
set -eu
level=$1
folder=$2
prefix=${3:-}
layout=${LAYOUT_ROOT:-build}/$level/layout
mkdir -p "$folder"

# The finished layout, after its ECO where there is one, unless the flow has
# placed the level again since. TIMED_STAGE names another stage to time
# instead: an earlier one, such as the clock tree before routing, or a later
# one that writes its own netlist and parasitics, such as the alarm ECO.
timed=${TIMED_STAGE:-}
if [ -n "$timed" ] && [ -f $layout/$timed.v ] && [ -f $layout/$timed.spef ] && [ ! $layout/$timed.odb -ot $layout/final.odb ] \
  && [ ! $layout/final.odb -ot $layout/place.odb ]; then
  stage=$timed
  netlist=$layout/$timed.v
  spef=$layout/$timed.spef
elif [ -z "$timed" ] && [ -f $layout/eco.v ] && [ -f $layout/eco.spef ] && [ ! $layout/eco.odb -ot $layout/final.odb ] \
  && [ ! $layout/final.odb -ot $layout/place.odb ]; then
  stage=eco
  netlist=$layout/eco.v
  spef=$layout/eco.spef
elif [ -z "$timed" ] && [ -f $layout/final.v ] && [ -f $layout/final.spef ] && [ ! $layout/final.odb -ot $layout/place.odb ]; then
  stage=final
  netlist=$layout/final.v
  spef=$layout/final.spef
else
  stage=""
  for candidate in ${timed:-route cts place}; do
    if [ -f $layout/$candidate.odb ] && [ ! $layout/$candidate.odb -ot $layout/place.odb ]; then
      stage=$candidate
      break
    fi
  done
  if [ -z "$stage" ]; then
    echo "$level: no placed or routed database in $layout" >&2
    exit 1
  fi
  netlist=$folder/$level.v
  spef=$folder/$level.spef
  if [ ! -f "$netlist" ] || [ "$netlist" -ot $layout/$stage.odb ] || [ "$(cat "$folder/$level.stage" 2>/dev/null)" != $stage ]; then
    DATABASE=$layout/$stage.odb NETLIST=$netlist SPEF=$spef $PNR scripts/export_level.tcl > "$folder/export.log" 2>&1 \
      || { tail -20 "$folder/export.log" >&2; exit 1; }
    echo $stage > "$folder/$level.stage"
  fi
fi

tree=1
if [ "$stage" = place ]; then
  tree=0
fi
echo "${prefix}STAGE=$stage ${prefix}DATABASE=$layout/$stage.odb ${prefix}NETLIST=$netlist ${prefix}SPEF=$spef ${prefix}CLOCK_TREE_BUILT=$tree"
echo "$level: timed on its $stage database" >&2
