#!/usr/bin/env bash
# Hand-off README
set -euo pipefail

handoff=$1
commit=$2
if [[ $commit == unknown ]]; then
  origin="a tree outside git, so the commit is unknown"
else
  origin="commit \`\`$commit\`\`"
fi

cat <<EOF
NEAP-TRSV hand-off views
========================

This folder holds the views of NEAP-TRSV, the block-sparse triangular-solve
block, for the lane (\`\`trsv_lane\`\`) and the top (\`\`neap_trsv\`\`), written from
$origin. Revision A0 (\`\`a0/\`\`) is the routed layout, and B0
(\`\`b0/\`\`) is A0 after the post-route hold and slew ECO. Each revision holds a
folder for each level.

Timing
------

All timing here is an ESTIMATE: the Liberty views, and the timing that you
derive from any other view. The SRAM macros (fakeram) have a typical timing view
only, which the constraints derate by 10% at every corner.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - \`\`LEVEL.gds\`\`
     - final layout
   * - \`\`LEVEL.lef\`\`
     - abstract, with the obstructions opened around the signal pins
   * - \`\`LEVEL.v\`\`
     - final netlist
   * - \`\`LEVEL_slow.lib\`\`, \`\`LEVEL_typical.lib\`\`, \`\`LEVEL_fast.lib\`\`
     - timing views (ESTIMATES)
   * - \`\`LEVEL_slow.spef\`\`, \`\`LEVEL_typical.spef\`\`, \`\`LEVEL_fast.spef\`\`
     - parasitics, copies of the final extraction
   * - \`\`LEVEL_func.sdc\`\`, \`\`LEVEL_shift.sdc\`\`
     - constraints resolved for one mode each
   * - \`\`eco/\`\` (B0 only)
     - the ECO script and the B0 constraints

Each Liberty view was written in a session with its corner alone loaded, from
constraints without driving cells. With several corners loaded, the fast view
would get the slow clock-to-output delay and hide hold misses at the next level.

The three SPEF files of a level are equal. The ASAP7 platform has one set of
extraction rules (\`\`rcx_patterns.rules\`\`), so the routed parasitics are the same
at every corner, and only the cell libraries differ. Each file is a copy of the
SPEF of the final extraction under the name of a corner, so that you can pair it
with the Liberty of that corner.

Each SDC was written by OpenSTA from the final database, with the level's
constraints read in that mode alone and the clock tree marked as built. Clocks
are propagated, and port delays refer to the register clock pin nearest the mean
clock arrival (\`\`-reference_pin\`\`). The func mode holds \`\`scan_en\`\` and
\`\`test_mode\`\` at 0, and the shift mode holds them at 1.

The B0 views come from the ECO script and the B0 constraints in \`\`eco/\`\`. The
B0 constraints read the A0 constraints of the same level, which are copied
beside them, and the SDC of each B0 mode is resolved from them.

Files
-----

EOF

for revision in a0 b0; do
  if [[ ! -d $handoff/$revision ]]; then
    echo "This folder holds no ${revision^^} views: \`\`make handoff-$revision\`\` writes them."
    echo
    continue
  fi
  for folder in "$handoff/$revision"/*/; do
    name=${folder#"$handoff/"}
    name=${name%/}
    echo "$name"
    echo "${name//?/^}"
    echo
    echo ".. list-table::"
    echo "   :header-rows: 1"
    echo
    echo "   * - file"
    echo "     - bytes"
    (cd "$folder" && find . -type f | sort) | while read -r file; do
      echo "   * - \`\`${file#./}\`\`"
      echo "     - $(stat -c %s "$folder/$file")"
    done
    echo
  done
done
