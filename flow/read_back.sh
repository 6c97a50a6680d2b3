#!/bin/sh
# ===========================================================================
# read_back.sh  Reads a hand-off back where nothing else is seen
# ===========================================================================
# Usage: read_back.sh HANDOFF LOGS
# HANDOFF holds the views and manifest.txt, and LOGS the constraint
# writer's port tables (handoff_MODE_CORNER.ports). The kit's files come in
# TECH_LEF, KIT_LEFS and KIT_LIBS_slow, _typ and _fast (cell Liberty
# first), the folders to hide in HIDE, and the views to read in DESIGN,
# MODES and CORNERS.

set -u

handoff=$(realpath "$1")
logs=$(realpath "$2")
flow=$(dirname "$(realpath "$0")")
openroad=$(command -v openroad)

# ---------------------------------------------------------------------------
# Fresh copy of the delivery
# ---------------------------------------------------------------------------
work=$(mktemp -d /tmp/read_back.XXXXXX)
trap 'rm -rf "$work"' EXIT
mkdir "$work/handoff" "$work/scripts" "$work/home" "$work/reports"
(cd "$handoff" && cp manifest.txt $(awk '{print $2}' manifest.txt) "$work/handoff/") || exit 1
cp "$flow/check_views.tcl" "$flow/check_netlist.tcl" "$flow/handoff_timing.tcl" "$work/scripts/"
(cd "$work/handoff" && sha256sum --quiet -c manifest.txt) || { echo "read back: manifest.txt does not match the views"; exit 1; }

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------
# Each session gets an empty HOME, an environment with the kit's files
# alone, and a mount namespace in which the folders in HIDE are empty, so
# that the SDC can reach neither the project nor sign-off's procedures.
# session SCRIPT MODE CORNER LOG
session() {
  eval "kit_libs=\$KIT_LIBS_$3"
  (cd "$work/handoff" && env -i HOME="$work/home" PATH=/usr/bin:/bin HIDE="$HIDE" \
    DESIGN="$DESIGN" TECH_LEF="$TECH_LEF" KIT_LEFS="$KIT_LEFS" CELL_LIB="${kit_libs%% *}" KIT_LIBS="$kit_libs" \
    VIEW_LIB="${DESIGN}_$2_$3.lib" VIEW_SDC="${DESIGN}_$2_$3.sdc" MODE="$2" CORNER="$3" \
    REPORTS="$work/reports" \
    unshare --map-root-user --mount sh -c \
      'for folder in $HIDE; do mount -t tmpfs none "$folder" || exit 1; done; unset HIDE; exec "$0" -no_splash -no_init -exit "$1"' \
      "$openroad" "$work/scripts/$1") > "$4" 2>&1
}

status=0
for mode in $MODES; do
  for corner in $CORNERS; do
    model_log=$logs/model_${mode}_$corner.log
    netlist_log=$logs/netlist_${mode}_$corner.log
    result=pass
    rm -f "$logs/model_${mode}_$corner.ports" "$logs/netlist_${mode}_$corner.ports"

    session check_views.tcl "$mode" "$corner" "$model_log" || result=fail
    session check_netlist.tcl "$mode" "$corner" "$netlist_log" || result=fail
    cp "$work/reports/model_${mode}_$corner.ports" "$work/reports/netlist_${mode}_$corner.ports" "$logs/" 2>/dev/null

    # The netlist must time the ports as the project's own constraints did,
    # to within 2 ps because the delivered delays are rounded to 1 ps, and
    # the model must leave the same ports untimed as the netlist
    if ! awk 'NR == FNR { line[FNR] = $0; next }
              { split(line[FNR], a); n = split($0, b)
                for (i = 1; i <= n; i++)
                  if (a[i] != b[i] && (a[i] !~ /^-?[0-9.]+$/ || b[i] !~ /^-?[0-9.]+$/ || a[i] - b[i] > 0.002 || b[i] - a[i] > 0.002)) bad = 1 }
              END { exit bad || FNR != length(line) }' \
         "$logs/handoff_${mode}_$corner.ports" "$logs/netlist_${mode}_$corner.ports" 2>/dev/null; then
      echo "read back: $mode $corner netlist timing differs from the project's constraints"
      diff "$logs/handoff_${mode}_$corner.ports" "$logs/netlist_${mode}_$corner.ports"
      result=fail
      equal="differs from"
    else
      equal="is within 2 ps of"
    fi
    if [ "$(grep '^untimed' "$logs/model_${mode}_$corner.ports" 2>/dev/null)" != \
         "$(grep '^untimed' "$logs/netlist_${mode}_$corner.ports" 2>/dev/null)" ]; then
      echo "read back: $mode $corner the model and the netlist leave different ports untimed"
      result=fail
    fi

    echo "$mode $corner: $result"
    grep -h '^read back:' "$model_log" "$netlist_log" | sed 's/^/  /'
    echo "  read back: netlist port slack $equal the project's constraints; model port slack:"
    sed 's/^/  /' "$logs/model_${mode}_$corner.ports" 2>/dev/null
    [ "$result" = pass ] || status=1
  done
done
exit $status
