#!/usr/bin/env bash
# ============================================================================
# metal_change.sh  Metal change with the existing wires kept
# ============================================================================

# Environment: LAYOUT (the layout tool's command), FLOW_DIR, REPORT_DIR,
# ECO_START (routed start database), START_DEF (its DEF), ECO_PATCH, and the
# flow's settings. The scratch files stay in FLOW_DIR/metal_change.
set -euo pipefail

work=$FLOW_DIR/metal_change
logs=$FLOW_DIR/logs
rm -rf "$work"
mkdir -p "$work" "$logs" "$REPORT_DIR"

export CHANGE_FILE=$work/changes.json
export PATCH_DEF=$work/patch.def
export PRUNED_DEF=$work/pruned.def
export ROUTED_DEF=$work/routed.def
export MERGED_DEF=$work/merged.def
export ECO_SKIP=$work/skipped_pins.txt
export ECO_TOP_LAYER=${ECO_TOP_LAYER:-M4}
: > "$ECO_SKIP"

# Patch, cut, route, splice and check. A pin that the router finds no
# access to, where a held wire covers it, is passed over on the next try,
# and so is a spare whose new net the router left too close to another new
# net: a spare with such a pin is not taken.
for try in 1 2 3 4 5 6 7 8; do
  $LAYOUT flow/metal_change.tcl > "$logs/metal_change.log" 2>&1 || {
    tail -20 "$logs/metal_change.log"; echo "metal change: the patch failed"; exit 1; }
  python3 flow/metal_splice.py prune "$PATCH_DEF" "$CHANGE_FILE" "$PRUNED_DEF" "$REPORT_DIR/metal_change_cut.txt"
  if ! $LAYOUT flow/metal_route.tcl > "$logs/metal_route.log" 2>&1; then
    pins=$(grep -o 'No access point for [^ ]*' "$logs/metal_route.log" | awk '{print $5}' | sort -u)
    if [ -z "$pins" ]; then
      tail -20 "$logs/metal_route.log"; echo "metal change: the routing of the branches failed"; exit 1
    fi
    echo "metal change: try $try found no access to $(echo $pins)"
    echo "$pins" >> "$ECO_SKIP"
    continue
  fi
  python3 flow/metal_splice.py splice "$PRUNED_DEF" "$ROUTED_DEF" "$CHANGE_FILE" "$MERGED_DEF" \
    "$REPORT_DIR/metal_change_branches.txt"
  if $LAYOUT flow/metal_merge.tcl > "$logs/metal_merge.log" 2>&1; then
    grep -h "^spare patch:\|^metal change:\|^metal route:" "$logs/metal_change.log" "$logs/metal_route.log" \
      "$logs/metal_merge.log"
    exit 0
  fi
  # Markers between new nets: the taken spare nearest to the first marker
  # is passed over
  marker=$(grep -A2 'violation type: ' "$REPORT_DIR/metal_change_drc.rpt" | grep -v 'violation type: Overlap' |
           grep -B1 -A1 'srcs: .*net:eco_' | grep -m1 -o 'bbox = ( *[0-9.]*, *[0-9.]* *)' | tr -d 'bbox=(),' | xargs || true)
  if [ -n "$marker" ]; then
    spare=$(awk -v x="${marker% *}" -v y="${marker#* }" 'NR > 1 && $2 ~ /^spare_/ {
              gap = ($5 - x) ^ 2 + ($6 - y) ^ 2; if (best == "" || gap < best) {best = gap; name = $2} } END {print name}' \
              "$REPORT_DIR/metal_change_spares.txt")
    echo "metal change: try $try left markers between new nets at $marker um, where $spare is passed over"
    echo "$spare/*" >> "$ECO_SKIP"
    continue
  fi

  # Markers on an existing net whose branch joins it: the next try joins
  # the branch to another piece of that net
  anchor=""
  for net in $(grep -o 'srcs: .*' "$REPORT_DIR/metal_change_drc.rpt" | grep -o 'net:[^ ]*' | sed 's/net://' | sort -u || true); do
    anchor=$(awk -v net="$net" '{name = $1; gsub(/[{}\\]/, "", name); plain = net; gsub(/\\/, "", plain)} name == plain {print $1, $2}' \
               "$ROUTED_DEF.anchors" | tr -d '{}' | head -1 || true)
    [ -n "$anchor" ] && break
  done
  if [ -z "$anchor" ]; then
    tail -20 "$logs/metal_merge.log"; echo "metal change: the spliced layout failed its checks"; exit 1
  fi
  echo "metal change: try $try left markers where the branch of ${anchor% *} joins it, which joins elsewhere next"
  echo "anchor $anchor" >> "$ECO_SKIP"
done
echo "metal change: no try gave a clean layout"
exit 1
