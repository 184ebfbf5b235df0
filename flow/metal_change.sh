#!/usr/bin/env bash
# ============================================================================
# metal_change.sh  Metal change with the existing wires kept
# ============================================================================

# Environment: LAYOUT (the layout tool's command), EXTRACT_COMMAND (the
# extractor's), FLOW_DIR, REPORT_DIR,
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
: > "$ECO_SKIP"

# Patch, cut, route, splice and check. A pin that the router finds no
# access to, where a held wire covers it, is passed over on the next try: a
# spare with such a pin is not taken. Markers left in the spliced layout
# move the join of a branch or pass over a spare (metal_splice.py next-try).
for try in $(seq 1 12); do
  $LAYOUT flow/metal_change.tcl > "$logs/metal_change.log" 2>&1 || {
    tail -20 "$logs/metal_change.log"; echo "metal change: the patch failed"; exit 1; }
  python3 flow/metal_splice.py prune "$PATCH_DEF" "$CHANGE_FILE" "$PRUNED_DEF" "$REPORT_DIR/metal_change_cut.txt"
  if ! $LAYOUT flow/metal_route.tcl > "$logs/metal_route.log" 2>&1; then
    pins=$(grep -o "$NO_ACCESS_MESSAGE [^ ]*" "$logs/metal_route.log" | awk '{print $NF}' | sort -u || true)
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

    # The extractor that sign-off runs joins two paths of a net only where
    # it can order them into a tree, so every pin is looked for in its
    # resistors
    EXTRACT_DEF=$FLOW_DIR/11_eco.def EXTRACT_SPEF=$work/joins.spef $EXTRACT_COMMAND flow/extract.tcl \
      > "$logs/metal_joins.log" 2>&1 || { tail -20 "$logs/metal_joins.log"; echo "metal change: extraction failed"; exit 1; }
    python3 flow/spef_opens.py "$work/joins.spef" | tee "$REPORT_DIR/metal_change_joins.txt"
    exit 0
  fi
  if ! note=$(python3 flow/metal_splice.py next-try "$REPORT_DIR/metal_change_drc.rpt" \
                "$REPORT_DIR/metal_change_spares.txt" "$ROUTED_DEF.anchors" "$ECO_SKIP"); then
    tail -20 "$logs/metal_merge.log"; echo "metal change: the spliced layout failed its checks"; exit 1
  fi
  echo "metal change: try $try left markers: $note"
done
echo "metal change: no try gave a clean layout"
exit 1
