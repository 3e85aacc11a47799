#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

phase=${1:-write}
out=${HANDOFF_DIR:?}
build=${BUILD:?}
closed_run=${RUN:?}
top_build=${TOP_BUILD:?}
top_results=${TOP_RESULTS:?}
top_merge_log=${TOP_MERGE_LOG:?}
top_views=${TOP_OWN_VIEWS:?}
top_run=$(basename "$top_build")
blocks="qcu_slice qcu_hub"
declare -A run=([qcu_slice]=${SLICE_RUN:?} [qcu_hub]=${HUB_RUN:?})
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
declare -A commit
commit[qcu_slice]=$(commit_of "SLICE_COMMIT (or PARTITION_COMMIT)" "${SLICE_COMMIT:-}")
commit[qcu_hub]=$(commit_of "HUB_COMMIT (or PARTITION_COMMIT)" "${HUB_COMMIT:-}")
top_commit=$(commit_of TOP_COMMIT "${TOP_COMMIT:-}")
for block in $blocks; do
  [ -n "${commit[$block]}" ] || failed=1
done
[ -n "$top_commit" ] || failed=1
head_commit=$(git rev-parse HEAD)

# the top's own views come from this checkout, so its view script and
# settings must be committed for the manifest to name their commit
if [ -n "$(git status --porcelain -- flow/qcu_top/write_top_views.tcl flow/qcu_top/config.mk)" ]; then
  fail "flow/qcu_top/write_top_views.tcl or flow/qcu_top/config.mk has local changes"
fi

# late change
# make slice-late-eco leaves its key and marker beside the run's folder. the
# run has no views key, since its views are written inside that recipe.
late_run=
if [ -e "$build/qcu_slice/${run[qcu_slice]}.late.key" ]; then
  late_run=${run[qcu_slice]}
fi

# files, one a line: level, view, corner, mode, source, name in the folder.
# a source of the form COMMIT:PATH is read from git.
list=()
add() {
  list+=("$*")
}
for block in $blocks; do
  results=$build/$block/${run[$block]}/results
  views=$build/$block/${run[$block]}/views
  add $block gds - - $results/6_final.gds $block.gds
  add $block lef - - $views/$block.lef $block.lef
  add $block liberty SS - $views/${block}_slow.lib ${block}_slow.lib
  add $block liberty FF - $views/${block}_fast.lib ${block}_fast.lib
  add $block liberty TT - $views/${block}_typ.lib ${block}_typ.lib
  add $block netlist - - $results/6_final.v $block.v
  add $block spef - - $results/6_final.spef $block.spef
  add $block sdc - func,shift ${commit[$block]}:constraints/$block.sdc constraints/$block.sdc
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
# the files' order show whether it ended. a late change is an ECO run with a
# marker of its own, touched after its views are written.
run_complete() {
  local level=$1 folder=$2 results=$3
  shift 3
  local done_marker=
  if [ -e "$folder.late.key" ]; then
    done_marker=$folder.late.done
    [ -f "$done_marker" ] || fail "$level: $folder is a late change without $done_marker, so it did not end"
  elif [ -f "$results/6_eco.sdc" ]; then
    done_marker=$folder.eco.done
    [ -f "$done_marker" ] || fail "$level: $folder is an ECO run without $done_marker, so its ECO did not end"
  fi
  local file
  for file in "$@"; do
    if [ -f "$file" ] && [ -f "$results/6_final.odb" ] && [ "$file" -ot "$results/6_final.odb" ]; then
      fail "$level: $file is older than $results/6_final.odb"
    fi
    if [ -e "$folder.late.key" ] && [ -f "$file" ] && [ -f "$done_marker" ] && [ "$file" -nt "$done_marker" ]; then
      fail "$level: $file is newer than $done_marker, so the late change did not write it"
    fi
  done
}
for block in $blocks; do
  folder=$build/$block/${run[$block]}
  run_complete $block "$folder" "$folder/results" "$folder/results/6_final.gds" \
    "$folder/views/$block.lef" "$folder/views/${block}_slow.lib" "$folder/views/${block}_fast.lib" \
    "$folder/views/${block}_typ.lib"
done
run_complete qcu_top "$top_build" "$top_results" "$top_results/6_final.gds" "$top_merge_log"

# the top's own views are written by the hand-off, after any marker of the run
for file in "$top_views/qcu_top.lef" "$top_views/qcu_top_slow.lib" "$top_views/qcu_top_fast.lib" \
  "$top_views/qcu_top_typ.lib"; do
  if [ -f "$file" ] && [ "$file" -ot "$top_results/6_final.odb" ]; then
    fail "qcu_top: $file is older than $top_results/6_final.odb"
  fi
done

# the partitions' commits
# a partition's views key holds the content of its routed database, its
# constraints and parasitics, the view script and its settings. it is made
# again with the script and settings of the given commit.
for block in $blocks; do
  [ -n "${commit[$block]}" ] || continue
  [ "$block" = qcu_slice ] && [ -n "$late_run" ] && continue
  folder=$build/$block/${run[$block]}
  [ -f "$folder/views.key" ] || { fail "$block: $folder/views.key is missing"; continue; }
  key=$( { sha256sum "$folder/results/6_final.odb" "$folder/results/6_final.sdc" "$folder/results/6_final.spef" \
      | cut -d' ' -f1 && \
    for file in flow/write_views.tcl flow/$block/config.mk flow/$block/layout.mk flow/$block/sources.mk; do
      git show "${commit[$block]}:$file" | sha256sum | cut -d' ' -f1
    done && echo ''; } | sha256sum)
  [ "$key" = "$(cat "$folder/views.key")" ] \
    || fail "$block: the views of $folder were not written by the view script and settings of ${commit[$block]}"
done

# the late change's key holds the closed run's routed database, the patched
# slice sources, the constraints, settings and scripts of the recipe, the
# view script among them, and its cell and share settings. the patched
# sources are made again from the commit's sources and patches, in the
# order of make eco-sources, and the closed run is RUN.
late_key() {
  local late_commit=$1 start=$2 tree name patches=()
  tree=$(mktemp -d) || return 1
  trap 'rm -rf "$tree"' RETURN
  git archive "$late_commit" rtl model tb tests designs eco | tar -x -C "$tree" || return 1
  for name in rtl model tb; do
    [ -f "$tree/eco/$name.patch" ] && patches+=("$tree/eco/$name.patch")
  done
  for name in $(cd "$tree/eco" && ls -- *.patch | LC_ALL=C sort); do
    case $name in rtl.patch | model.patch | tb.patch) ;; *) patches+=("$tree/eco/$name") ;; esac
  done
  for name in "${patches[@]}"; do
    patch -d "$tree" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s -i "$name" > /dev/null || return 1
  done
  local file
  { sha256sum "$start" | cut -d' ' -f1 && \
    for file in ${LATE_SOURCES:?}; do sha256sum < "$tree/$file" | cut -d' ' -f1; done && \
    for file in ${LATE_FILES:?}; do git show "$late_commit:$file" | sha256sum | cut -d' ' -f1; done && \
    echo "${LATE_WORDS:?}"; } | sha256sum
}
if [ -n "$late_run" ] && [ -n "${commit[qcu_slice]}" ]; then
  folder=$build/qcu_slice/$late_run
  start=$build/qcu_slice/$closed_run/results/6_final.odb
  if [ "$late_run" = "$closed_run" ]; then
    fail "qcu_slice: $late_run is a late change, so RUN must name the closed run that it started from"
  elif [ ! -f "$start" ]; then
    fail "qcu_slice: $start is missing, so the late change's key cannot be made again"
  elif ! key=$(late_key "${commit[qcu_slice]}" "$start"); then
    fail "qcu_slice: the patched sources of ${commit[qcu_slice]} cannot be made again"
  elif [ "$key" != "$(cat "$folder.late.key")" ]; then
    fail "qcu_slice: $folder.late.key is not made again from the closed run $closed_run and the patched sources, constraints, settings and scripts of ${commit[qcu_slice]}"
  fi
fi

# the constraints that the runs read
# the flow copies a block's constraints into the run, so the given commit's
# must match that copy
sdc_of_run() {
  if [ -f "$1/6_eco.sdc" ]; then echo "$1/6_eco.sdc"; else echo "$1/1_2_yosys.sdc"; fi
}
for block in $blocks; do
  [ -n "${commit[$block]}" ] || continue
  copy=$(sdc_of_run "$build/$block/${run[$block]}/results")
  git show "${commit[$block]}:constraints/$block.sdc" | cmp -s - "$copy" \
    || fail "$block: constraints/$block.sdc of ${commit[$block]} differs from $copy"
done
if [ -n "$top_commit" ]; then
  copy=$(sdc_of_run "$top_results")
  git show "$top_commit:constraints/qcu_top_func.sdc" | cmp -s - "$copy" \
    || fail "qcu_top: constraints/qcu_top_func.sdc of $top_commit differs from $copy"
fi

# the top was built on the delivered partitions
# a late change may differ from the top's copy in its Liberty views alone.
# the top's copy must then be the closed run's, and the top's own views are
# written from the delivered ones outside the top's folder.
declare -A built_on
changed=0
for block in $blocks; do
  built_on[$block]=${run[$block]}
  delivered=$build/$block/${run[$block]}/views
  for file in $block.lef ${block}_slow.lib ${block}_fast.lib ${block}_typ.lib; do
    cmp -s "$top_build/views/$file" "$delivered/$file" && continue
    if [ "$block" = qcu_slice ] && [ -n "$late_run" ] && [ "$file" != $block.lef ] \
      && cmp -s "$top_build/views/$file" "$build/$block/$closed_run/views/$file"; then
      built_on[$block]=$closed_run
      changed=1
      continue
    fi
    fail "qcu_top: $top_build/views/$file is not the delivered $block view of run ${run[$block]}"
  done
done
if [ "$changed" -eq 1 ]; then
  case $top_views/ in
    "$top_build"/*) fail "qcu_top: the own views of the closed top would be written in its folder $top_views" ;;
  esac
fi

# the top's own views key holds the routed top, the delivered partition
# views and the view script and settings
if [ "$phase" != check ]; then
  key=$( { sha256sum "$top_results/6_final.odb" "$top_results/6_final.sdc" "$top_results/6_final.spef" \
      $(for block in $blocks; do
          for file in $block.lef ${block}_slow.lib ${block}_fast.lib ${block}_typ.lib; do
            echo "$build/$block/${run[$block]}/views/$file"
          done
        done) flow/qcu_top/write_top_views.tcl flow/qcu_top/config.mk | cut -d' ' -f1 && echo ''; } | sha256sum)
  [ -f "$top_views.key" ] && [ "$key" = "$(cat "$top_views.key")" ] \
    || fail "qcu_top: the views in $top_views were not written from the delivered partition views"
fi

# partitions in the top's GDS
# the merge log names the partition GDS that the top's layout took in
declare -A merged
[ -f "$top_merge_log" ] || fail "qcu_top: $top_merge_log is missing"
for block in $blocks; do
  merged[$block]=$(sed -n "s|^[[:space:]]*[^[:space:]]*/$block/\([^/]*\)/results/6_final.gds$|\1|p" "$top_merge_log" 2> /dev/null)
  if [ -f "$top_merge_log" ] && { [ -z "${merged[$block]}" ] || [ "$(wc -l <<< "${merged[$block]}")" -ne 1 ]; }; then
    fail "qcu_top: $top_merge_log does not name exactly one $block GDS"
  fi
done

# sign-off of the delivered layouts
# each level's GDS must be the one that a passed sign-off report judged. the
# late change, and a top that merges it, are signed off under names of their
# own.
reports=${SIGNOFF_REPORTS:?}
late_top=
[ -e "$top_build.late.key" ] && late_top=$top_build
declare -A gds=([qcu_slice]=$build/qcu_slice/${run[qcu_slice]}/results/6_final.gds
  [qcu_hub]=$build/qcu_hub/${run[qcu_hub]}/results/6_final.gds [qcu_top]=$top_results/6_final.gds)
declare -A report=([qcu_slice]=$reports/qcu_slice${late_run:+_eco}/report.json
  [qcu_hub]=$reports/qcu_hub/report.json [qcu_top]=$reports/qcu_top${late_top:+_eco}/report.json)
declare -A verdict release not_run
for level in qcu_top $blocks; do
  if ! fields=$(python3 scripts/signoff_report.py "${report[$level]}" "${gds[$level]}"); then
    fail "$level: ${report[$level]} cannot be read as a sign-off of ${gds[$level]}"
    continue
  fi
  read -r release[$level] listed not_run[$level] verdict[$level] <<< "$fields"
  [ "${verdict[$level]}" = PASS ] || fail "$level: ${report[$level]} has the verdict ${verdict[$level]}, not PASS"
  [ "$(sha256sum < "${gds[$level]}" | cut -d' ' -f1)" = "$listed" ] \
    || fail "$level: ${gds[$level]} is not the GDS that ${report[$level]} judged"
done

# partition cells in the top's GDS
# every layer of each cell must cover the same area and carry the same labels
# as the delivered partition GDS
timeout 900 "${PYTHON_EXE:-python3}" scripts/compare_partition_gds.py "${gds[qcu_top]}" \
  qcu_slice="${gds[qcu_slice]}" qcu_hub="${gds[qcu_hub]}"
case $? in
  0) ;;
  124) fail "qcu_top: the comparison of its partition cells with the delivered GDS took over 900 s" ;;
  *) fail "qcu_top: the partition cells in ${gds[qcu_top]} are not shown equal to the delivered partition GDS" ;;
esac

if [ "$failed" -ne 0 ]; then
  echo "handoff: FAIL, nothing written to $out" >&2
  exit 1
fi
if [ "$phase" = check ]; then
  echo "handoff: inputs checked, the top's own views go to $top_views"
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
toml_runs() {
  local -n runs=$1
  echo "{qcu_slice = \"${runs[qcu_slice]}\", qcu_hub = \"${runs[qcu_hub]}\"}"
}
outline() {
  awk '/^ *SIZE/ {printf "[%s, %s]", $2, $4; exit}' "$1"
}
chains() {
  awk '/^chain / {lengths = lengths sep $5; sep = ", "} END {printf "[%s]", lengths}' "$1"
}
declare -A outlines scan_chains
for level in qcu_top $blocks; do
  outlines[$level]=$(outline "$partial/$level/$level.lef")
  scan_chains[$level]=$(chains "$partial/$level/${level}_scan_chains.txt")
  if [ -z "${outlines[$level]}" ] || [ "${scan_chains[$level]}" = "[]" ]; then
    echo "handoff: FAIL $level: no outline in its LEF or no chain in its scan chain list" >&2
    rm -rf "$partial"
    exit 1
  fi
done

views_check="partition views written by the view script and settings of the partition's commit"
if [ -n "$late_run" ]; then
  views_check="$views_check, by the views key of the hub's run and by the late change's key of the slice's"
fi
not_checked=("the top's Liberty arcs against flat timing")
without_release=()
for level in qcu_top $blocks; do
  [ "${release[$level]}" = true ] || without_release+=("$level")
done
if [ ${#without_release[@]} -gt 0 ]; then
  not_checked+=("sign-off under the release bars, for ${without_release[*]}")
fi
{
  echo "# written by make handoff"
  echo
  echo "[handoff]"
  echo "commit = \"$head_commit\""
  echo "slice_run = \"${run[qcu_slice]}\""
  echo "hub_run = \"${run[qcu_hub]}\""
  echo "top_run = \"$top_run\""
  echo "parasitics = \"one SPEF a level, extracted with the single RC set that the ASAP7 platform has; no corner has its own\""
  echo "memories = \"fakeram_256x64, fakeregfile_64x64 and fakeregfile_128x64 have a typical timing view alone, derated 10%; every arc through them is an estimate, and their GDS cells hold no layout\""
  echo "liberty = \"one session a corner on the routed database with the layout flow's constraints, clock ports without a driving cell; the top's arcs through a partition come from the delivered view of that partition\""
  echo "sdc = \"read from the level's folder, since the top's mode files source constraints/qcu_top_common.sdc; the partitions' file takes its mode from SIGNOFF_MODE, and every mode file sources /opt/signoff/sdc.tcl for at_mean_arrival\""
  echo "lef = \"abstracts obstruct every layer that the level uses; the top's supply pins are the M7 to M9 strap ends at the die edge\""
  echo "checked = [\"every file present and not empty\", \"ECO runs and late changes ended\", \"GDS and views not older than the routed database\", \"$views_check\", \"constraints of the given commits equal to the runs' own copies\", \"the top built on the delivered partition views, or on the closed slice's where a late change differs in its Liberty views alone\", \"the top's own views written from the delivered partition views\", \"the partition GDS that the top's GDS merged, by its merge log\", \"every level's GDS judged by a sign-off report with the verdict PASS, by the sha256 that the report lists\", \"the partition cells in the top's GDS equal to the delivered partition GDS on every layer, by area and labels\"]"
  echo "not_checked = $(toml_list "${not_checked[@]}")"
  for level in qcu_top $blocks; do
    if [ $level = qcu_top ]; then
      level_run=$top_run level_commit=$top_commit folder=$top_build
    else
      level_run=${run[$level]} level_commit=${commit[$level]} folder=$build/$level/${run[$level]}
    fi
    echo
    echo "[level.$level]"
    echo "run = \"$level_run\""
    echo "commit = \"$level_commit\""
    echo "build = \"$folder\""
    if [ $level = qcu_top ]; then
      echo "database = \"the closed top of run $top_run, delivered as routed\""
      echo "built_on = $(toml_runs built_on)"
      echo "views_written_with = $(toml_runs run)"
      echo "views_folder = \"$top_views\""
      echo "gds_merges = $(toml_runs merged)"
    fi
    [ "$level" = qcu_slice ] && [ -n "$late_run" ] && echo "late_change_on = \"$closed_run\""
    echo "signoff_report = \"${report[$level]}\""
    echo "signoff_verdict = \"${verdict[$level]}\""
    echo "signoff_release = ${release[$level]}"
    not_run_list=${not_run[$level]#-}
    echo "signoff_not_run = $(toml_list ${not_run_list//,/ })"
    echo "outline_um = ${outlines[$level]}"
    echo "scan_chain_lengths = ${scan_chains[$level]}"
  done
  for entry in "${list[@]}"; do
    read -r level view corner mode source name <<< "$entry"
    file=$partial/$level/$name
    if [ $level = qcu_top ]; then
      made_commit=$top_commit
      made_run=$top_run
    else
      made_commit=${commit[$level]}
      made_run=${run[$level]}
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
