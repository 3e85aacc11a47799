#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

phase=${1:-write}
out=${HANDOFF_DIR:?}
build=${BUILD:?}
partition_run=${RUN:?}
top_build=${TOP_BUILD:?}
top_results=${TOP_RESULTS:?}
top_views=${TOP_OWN_VIEWS:?}
top_run=$(basename "$top_build")
failed=0

fail() {
  echo "handoff: FAIL $1" >&2
  failed=1
}

# commits
# the build folders do not record the commit that made them, so the call
# names it. the partitions' is checked against their views' keys below.
commit_of() {
  local name=$1 given=$2 full
  if [ -z "$given" ]; then
    fail "$name is not given: name the commit that made the run"
    return
  fi
  if ! full=$(git rev-parse --verify --quiet "$given^{commit}"); then
    fail "$name=$given is not a commit of this repository"
    return
  fi
  echo "$full"
}
partition_commit=$(commit_of PARTITION_COMMIT "${PARTITION_COMMIT:-}")
top_commit=$(commit_of TOP_COMMIT "${TOP_COMMIT:-}")
[ -n "$partition_commit" ] || failed=1
[ -n "$top_commit" ] || failed=1
head_commit=$(git rev-parse HEAD)

# the top's own views come from this checkout, so its view script and
# settings must be committed for the manifest to name their commit
if [ -n "$(git status --porcelain -- flow/qcu_top/write_top_views.tcl flow/qcu_top/config.mk)" ]; then
  fail "flow/qcu_top/write_top_views.tcl or flow/qcu_top/config.mk has local changes"
fi

# files, one a line: level, view, corner, mode, source, name in the folder.
# a source of the form COMMIT:PATH is read from git.
list=()
add() {
  list+=("$*")
}
for block in qcu_slice qcu_hub; do
  results=$build/$block/$partition_run/results
  views=$build/$block/$partition_run/views
  add $block gds - - $results/6_final.gds $block.gds
  add $block lef - - $views/$block.lef $block.lef
  add $block liberty SS - $views/${block}_slow.lib ${block}_slow.lib
  add $block liberty FF - $views/${block}_fast.lib ${block}_fast.lib
  add $block liberty TT - $views/${block}_typ.lib ${block}_typ.lib
  add $block netlist - - $results/6_final.v $block.v
  add $block spef - - $results/6_final.spef $block.spef
  add $block sdc - func,shift $partition_commit:constraints/$block.sdc constraints/$block.sdc
  add $block scan - - $results/scan_chains.txt ${block}_scan_chains.txt
done
add qcu_top gds - - $top_results/6_final.gds qcu_top.gds
add qcu_top lef - - $top_views/qcu_top.lef qcu_top.lef
add qcu_top liberty SS - $top_views/qcu_top_slow.lib qcu_top_slow.lib
add qcu_top liberty FF - $top_views/qcu_top_fast.lib qcu_top_fast.lib
add qcu_top liberty TT - $top_views/qcu_top_typ.lib qcu_top_typ.lib
add qcu_top netlist - - $top_results/6_final.v qcu_top.v
add qcu_top spef - - $top_results/6_final.spef qcu_top.spef
add qcu_top sdc - func $top_commit:constraints/qcu_top_func.sdc constraints/qcu_top_func.sdc
add qcu_top sdc - shift $top_commit:constraints/qcu_top_shift.sdc constraints/qcu_top_shift.sdc
add qcu_top sdc - func,shift $top_commit:constraints/qcu_top_common.sdc constraints/qcu_top_common.sdc
add qcu_top scan - - $top_results/scan_chains.txt qcu_top_scan_chains.txt

# every input present
# the top's own views are written between the check and the copy
for entry in "${list[@]}"; do
  read -r level view corner mode source name <<< "$entry"
  case $source in
    "$top_views"/*)
      [ "$phase" = check ] && continue
      [ -s "$source" ] || fail "$level $view: $source is missing or empty"
      ;;
    *:*)
      [ -n "${source%%:*}" ] || continue
      git cat-file -e "$source" 2> /dev/null || fail "$level $view: ${source#*:} is not in commit ${source%%:*}"
      ;;
    *)
      [ -s "$source" ] || fail "$level $view: $source is missing or empty"
      ;;
  esac
done

# complete runs
# an ECO run starts as a copy of the run before it, so an ECO that never
# ended leaves that run's files in place. the marker beside the folder and
# the files' order show whether it ended.
run_complete() {
  local level=$1 folder=$2 results=$3
  shift 3
  if [ -f "$results/6_eco.sdc" ] && [ ! -f "$folder.eco.done" ]; then
    fail "$level: $folder is an ECO run without $folder.eco.done, so its ECO did not end"
  fi
  local file
  for file in "$@"; do
    if [ -f "$file" ] && [ -f "$results/6_final.odb" ] && [ "$file" -ot "$results/6_final.odb" ]; then
      fail "$level: $file is older than $results/6_final.odb"
    fi
  done
}
for block in qcu_slice qcu_hub; do
  folder=$build/$block/$partition_run
  run_complete $block "$folder" "$folder/results" "$folder/results/6_final.gds" \
    "$folder/views/$block.lef" "$folder/views/${block}_slow.lib" "$folder/views/${block}_fast.lib" \
    "$folder/views/${block}_typ.lib"
done
run_complete qcu_top "$top_build" "$top_results" "$top_results/6_final.gds" \
  "$top_views/qcu_top.lef" "$top_views/qcu_top_slow.lib" "$top_views/qcu_top_fast.lib" "$top_views/qcu_top_typ.lib"

# the partitions' commit
# a partition's views key holds the content of its routed database, its
# constraints and parasitics, the view script and its settings. it is made
# again with the script and settings of the given commit.
if [ -n "$partition_commit" ]; then
  for block in qcu_slice qcu_hub; do
    folder=$build/$block/$partition_run
    [ -f "$folder/views.key" ] || { fail "$block: $folder/views.key is missing"; continue; }
    key=$( { sha256sum "$folder/results/6_final.odb" "$folder/results/6_final.sdc" "$folder/results/6_final.spef" \
        | cut -d' ' -f1 && \
      for file in flow/write_views.tcl flow/$block/config.mk flow/$block/layout.mk flow/$block/sources.mk; do
        git show "$partition_commit:$file" | sha256sum | cut -d' ' -f1
      done && echo ''; } | sha256sum)
    [ "$key" = "$(cat "$folder/views.key")" ] \
      || fail "$block: the views of $folder were not written by the view script and settings of $partition_commit"
  done
fi

# the constraints that the runs read
# the flow copies a block's constraints into the run, so the given commit's
# must match that copy
sdc_of_run() {
  if [ -f "$1/6_eco.sdc" ]; then echo "$1/6_eco.sdc"; else echo "$1/1_2_yosys.sdc"; fi
}
if [ -n "$partition_commit" ]; then
  for block in qcu_slice qcu_hub; do
    copy=$(sdc_of_run "$build/$block/$partition_run/results")
    git show "$partition_commit:constraints/$block.sdc" | cmp -s - "$copy" \
      || fail "$block: constraints/$block.sdc of $partition_commit differs from $copy"
  done
fi
if [ -n "$top_commit" ]; then
  copy=$(sdc_of_run "$top_results")
  git show "$top_commit:constraints/qcu_top_func.sdc" | cmp -s - "$copy" \
    || fail "qcu_top: constraints/qcu_top_func.sdc of $top_commit differs from $copy"
fi

# the top was built on the delivered partitions
for block in qcu_slice qcu_hub; do
  for file in $block.lef ${block}_slow.lib ${block}_fast.lib ${block}_typ.lib; do
    cmp -s "$top_build/views/$file" "$build/$block/$partition_run/views/$file" \
      || fail "qcu_top: $top_build/views/$file is not the delivered $block view of run $partition_run"
  done
done

if [ "$failed" -ne 0 ]; then
  echo "handoff: FAIL, nothing written to $out" >&2
  exit 1
fi
if [ "$phase" = check ]; then
  echo "handoff: inputs checked"
  exit 0
fi

# copies
# the folder is written beside its place and moved there once complete, so
# that a failed call leaves no partial hand-off
partial=$out.partial
rm -rf "$partial"
mkdir -p "$partial"
for entry in "${list[@]}"; do
  read -r level view corner mode source name <<< "$entry"
  mkdir -p "$(dirname "$partial/$level/$name")"
  case $source in
    *:*) git show "$source" > "$partial/$level/$name" ;;
    *) cp "$source" "$partial/$level/$name" ;;
  esac || { echo "handoff: FAIL cannot copy $source" >&2; rm -rf "$partial"; exit 1; }
done

# manifest
toml_list() {
  local items=() item
  for item in "$@"; do items+=("\"$item\""); done
  local IFS=,
  echo "[${items[*]}]"
}
outline() {
  awk '/^ *SIZE/ {printf "[%s, %s]", $2, $4; exit}' "$1"
}
chains() {
  awk '/^chain / {lengths = lengths sep $5; sep = ", "} END {printf "[%s]", lengths}' "$1"
}
declare -A outlines scan_chains
for level in qcu_top qcu_slice qcu_hub; do
  outlines[$level]=$(outline "$partial/$level/$level.lef")
  scan_chains[$level]=$(chains "$partial/$level/${level}_scan_chains.txt")
  if [ -z "${outlines[$level]}" ] || [ "${scan_chains[$level]}" = "[]" ]; then
    echo "handoff: FAIL $level: no outline in its LEF or no chain in its scan chain list" >&2
    rm -rf "$partial"
    exit 1
  fi
done

{
  echo "# written by make handoff"
  echo
  echo "[handoff]"
  echo "commit = \"$head_commit\""
  echo "partition_run = \"$partition_run\""
  echo "top_run = \"$top_run\""
  echo "parasitics = \"one SPEF a level, extracted with the single RC set that the ASAP7 platform has; no corner has its own\""
  echo "memories = \"fakeram_256x64, fakeregfile_64x64 and fakeregfile_128x64 have a typical timing view alone, derated 10%; every arc through them is an estimate, and their GDS cells hold no layout\""
  echo "liberty = \"one session a corner on the routed database with the layout flow's constraints, clock ports without a driving cell; the top's arcs through a partition come from that partition's view\""
  echo "sdc = \"read from the level's folder, since the top's mode files source constraints/qcu_top_common.sdc; the partitions' file takes its mode from SIGNOFF_MODE, and every mode file sources /opt/signoff/sdc.tcl for at_mean_arrival\""
  echo "lef = \"abstracts obstruct every layer that the level uses; the top's supply pins are the M7 to M9 strap ends at the die edge\""
  echo "checked = [\"every file present and not empty\", \"ECO runs ended\", \"GDS and views not older than the routed database\", \"partition views written by the view script and settings of the partitions' commit\", \"constraints of the given commits equal to the runs' own copies\", \"the top built on the delivered partition views\"]"
  echo "not_checked = [\"the partition GDS that the top's GDS merges against the delivered partition GDS\", \"the top's Liberty arcs against flat timing\", \"whether a run passed sign-off\"]"
  for level in qcu_top qcu_slice qcu_hub; do
    if [ $level = qcu_top ]; then
      run=$top_run commit=$top_commit folder=$top_build
    else
      run=$partition_run commit=$partition_commit folder=$build/$level/$partition_run
    fi
    echo
    echo "[level.$level]"
    echo "run = \"$run\""
    echo "commit = \"$commit\""
    echo "build = \"$folder\""
    [ $level = qcu_top ] && echo "partition_views = \"$partition_run\""
    echo "outline_um = ${outlines[$level]}"
    echo "scan_chain_lengths = ${scan_chains[$level]}"
  done
  for entry in "${list[@]}"; do
    read -r level view corner mode source name <<< "$entry"
    file=$partial/$level/$name
    made_commit=$partition_commit
    made_run=$partition_run
    if [ $level = qcu_top ]; then
      made_commit=$top_commit
      made_run=$top_run
    fi
    case $source in
      "$top_views"/*) made_commit=$head_commit ;;
      *:*) made_run=- ;;
    esac
    echo
    echo "[[file]]"
    echo "path = \"$level/$name\""
    echo "level = \"$level\""
    echo "view = \"$view\""
    [ "$corner" = - ] || echo "corner = \"$corner\""
    [ "$mode" = - ] || echo "modes = $(toml_list ${mode//,/ })"
    echo "bytes = $(stat -c %s "$file")"
    echo "sha256 = \"$(sha256sum "$file" | cut -d' ' -f1)\""
    [ "$made_run" = - ] || echo "run = \"$made_run\""
    echo "commit = \"$made_commit\""
    echo "source = \"${source#*:}\""
  done
} > "$partial/manifest.toml"

rm -rf "$out"
mv "$partial" "$out"
echo "handoff: $(grep -c '^\[\[file\]\]' "$out/manifest.toml") files in $out"
