#!/usr/bin/env bash
# Release 1.1 sources against rtl/ and tb/

set -u
cd "$(dirname "$0")/../.."
release=${1:-c7bd975}
patched=${2:-1}
work=build/checks/release_sources
rm -rf "$work" && mkdir -p "$work/tree"

# Take rtl/, tb/ and the patch from the release's own commit
if ! git cat-file -e "$release^{commit}" 2>/dev/null; then
  echo "release-sources: FAIL, commit $release is not in this clone's history"
  exit 1
fi
git archive "$release" rtl tb | tar -x -C "$work/tree" || { echo "release-sources: FAIL, git archive of $release"; exit 1; }
echo "release-sources: rtl/ and tb/ of $release in $work/tree"

# Apply the patch as make eco-sources did
if [ "$patched" = 1 ]; then
  git show "$release:eco/release_1_1.patch" >"$work/release_1_1.patch" ||
    { echo "release-sources: FAIL, $release has no eco/release_1_1.patch"; exit 1; }
  patch --quiet --batch --forward -p1 -d "$work/tree" <"$work/release_1_1.patch" ||
    { echo "release-sources: FAIL, the patch does not apply"; exit 1; }
  echo "release-sources: eco/release_1_1.patch of $release applied"
fi

# Take the release 2.0 step cell into the release's sources
# Release 2.0 builds the shift step from the smallest kit delay cell, so
# that the falling group with the step keeps within the insertion limit
# counted from the clk_core pad. That instance line of the delay cell
# wrapper is the one intended difference, and it is applied to the copy
# here, so that any other difference fails.
if ! grep -q 'sg13g2_dlygate4sd3_1 u_cell' "$work/tree/rtl/delay_cell.sv"; then
  echo "release-sources: FAIL, $release's rtl/delay_cell.sv has no sg13g2_dlygate4sd3_1 instance"
  exit 1
fi
sed -i 's/sg13g2_dlygate4sd3_1 u_cell/sg13g2_dlygate4sd1_1 u_cell/' "$work/tree/rtl/delay_cell.sv"
echo "release-sources: the step cell of release 2.0 (sg13g2_dlygate4sd1_1) taken into rtl/delay_cell.sv of the copy"

# Compare the RTL file for file
# The bench may only have gained tests since, so its differences are
# listed and not judged.
if ! diff -r "$work/tree/rtl" rtl >"$work/rtl.diff"; then
  echo "release-sources: FAIL, rtl/ differs from $release's patched sources in $(grep -c '^diff\|^Only' "$work/rtl.diff") files (see $work/rtl.diff)"
  exit 1
fi
echo "release-sources: PASS, rtl/ ($(find rtl -type f | wc -l) files) equals release 1.1's patched RTL of $release with the release 2.0 step cell"
if diff -r "$work/tree/tb" tb >"$work/tb.diff"; then
  echo "release-sources: tb/ equals release 1.1's patched bench"
else
  echo "release-sources: note, tb/ differs from release 1.1's patched bench by $(grep -c '^[<>]' "$work/tb.diff") lines (see $work/tb.diff)"
fi
exit 0
