#!/bin/sh
# Cases of CI's figure judging against accepted figures of a pending list

set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/build/ci"
cat > "$work/pending" <<'ROWS'
ci.case.setup_slack    accepted -30.0 ps: a listed setup miss
ci.case.router_drc    accepted 2: two listed violations
ci.bare.setup_slack    a row without an accepted figure
ROWS

failed=0

# Run one case: key, figure, test, expected verdict
judge() {
  echo "$2" > "$work/figure"
  if make --no-print-directory -s --eval "case: ; \$(call ci_figure,case,$1,$work/figure,$3)" case \
      CI_PENDING="$work/pending" BUILD="$work/build" > "$work/log" 2>&1; then verdict=PASS; else verdict=FAIL; fi
  if [ "$verdict" = "$4" ]; then echo "ok    $1 at $2: $verdict"; else echo "wrong $1 at $2: $verdict, expected $4"; failed=1; fi
}

judge ci.case.setup_slack -29.3 'v >= b' PASS
judge ci.case.setup_slack -30.1 'v >= b' FAIL
judge ci.case.setup_slack -300.0 'v >= b' FAIL
judge ci.case.setup_slack 1.0 'v >= b' PASS
judge ci.other.setup_slack -0.1 'v >= b' FAIL
judge ci.bare.setup_slack -0.1 'v >= b' FAIL
judge ci.case.router_drc 2 'v <= b' PASS
judge ci.case.router_drc 3 'v <= b' FAIL
judge ci.other.router_drc 1 'v <= b' FAIL
judge ci.other.router_drc 0 'v <= b' PASS
judge ci.case.setup_slack '' 'v >= b' FAIL

[ $failed -eq 0 ] && echo "ci_figure cases: all as expected" || { echo "ci_figure cases: some wrong"; exit 1; }
