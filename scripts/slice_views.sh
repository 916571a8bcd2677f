#!/usr/bin/env bash
# The slice's released views: its LEF abstract and its Liberty timing model
# at SS, TT and FF, against which the top is built.
#   slice_views.sh release VIEWS RELEASE   copy the views of a slice build
#                                         into the release folder, each
#                                         under a line that says so
#   slice_views.sh check VIEWS RELEASE     fail unless each released view,
#                                         below that line, is byte for byte
#                                         the view of the slice just built
set -euo pipefail

mode=${1:-}
views=${2:-}
release=${3:-}
if [[ -z $mode || -z $views || -z $release ]]; then
  echo "usage: slice_views.sh release|check VIEWS RELEASE" >&2
  exit 2
fi

files=(plr_slice.lef plr_slice_ss.lib plr_slice_tt.lib plr_slice_ff.lib)
text="Generated file: the routed slice's view, written by make abstract-slice and released by make slice-views (scripts/slice_views.sh). Do not edit."

header() {
  case $1 in
    *.lef) printf '# %s\n' "$text" ;;
    *.lib) printf '/* %s */\n' "$text" ;;
  esac
}

status=0
case $mode in
  release)
    mkdir -p "$release"
    for file in "${files[@]}"; do
      if [[ ! -s $views/$file ]]; then
        echo "slice_views: $views/$file is missing or empty" >&2
        exit 1
      fi
      { header "$file"; cat "$views/$file"; } > "$release/$file"
      echo "slice_views: released $file ($(wc -c < "$views/$file") bytes)"
    done
    ;;
  check)
    for file in "${files[@]}"; do
      if [[ ! -s $views/$file ]]; then
        echo "slice_views: FAIL $views/$file is missing or empty"
        status=1
        continue
      fi
      if [[ ! -s $release/$file ]]; then
        echo "slice_views: FAIL $release/$file is missing or empty"
        status=1
        continue
      fi
      if [[ $(head -n 1 "$release/$file") != "$(header "$file")" ]]; then
        echo "slice_views: FAIL $release/$file does not begin with the release line"
        status=1
        continue
      fi
      if tail -n +2 "$release/$file" | cmp -s - "$views/$file"; then
        echo "slice_views: $file released as built"
      else
        echo "slice_views: FAIL $file differs from the slice just built:"
        diff <(tail -n +2 "$release/$file") "$views/$file" | head -n 12 || true
        status=1
      fi
    done
    if [[ $status -ne 0 ]]; then
      echo "slice_views: FAIL the top was built on views that are not the slice's; run make slice-views and build the top again"
    else
      echo "slice_views: PASS the released views are the slice's"
    fi
    ;;
  *)
    echo "slice_views: unknown mode $mode" >&2
    exit 2
    ;;
esac
exit $status
