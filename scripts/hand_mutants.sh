#!/usr/bin/env bash
# Run hand-written RTL mutants

set -u
cd "$(dirname "$0")/.."
root=$(pwd)

usage() {
  echo "usage: scripts/hand_mutants.sh [--dir FOLDER]... [NAME...]"
  echo "Runs every mutant listed in each FOLDER/mutants.txt, or only the mutants named."
}

folders=()
names=()
while [ $# -gt 0 ]; do
  case "$1" in
    --dir) folders+=("$2"); shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) names+=("$1"); shift ;;
  esac
done
if [ ${#folders[@]} -eq 0 ]; then
  read -r -a folders <<< "${HAND_MUTANT_DIRS:-tests/cases/eco2_mutants tests/cases/mutants}"
fi

jobs=${HAND_MUTANT_JOBS:-2}
bench_timeout=${HAND_MUTANT_BENCH_TIMEOUT:-3600}
unit_timeout=${HAND_MUTANT_UNIT_TIMEOUT:-1800}
work=${HAND_MUTANT_WORK:-$root/build/hand_mutants}
summary=$work/summary.txt
mkdir -p "$work"
: > "$summary"

say() {
  echo "hand-mutants: $*" | tee -a "$summary"
}

slot_pid=()
slot_name=()
original_pid=""

# Stop every check on an interrupt
# timeout starts each check in a process group of its own, which a signal to the script's group
# misses, so the groups are listed as they start.
groups=$work/groups.txt
: > "$groups"
stop() {
  trap - INT TERM
  echo "hand-mutants: interrupted, stopping the checks"
  while read -r group; do
    kill -TERM -- "-$group" 2>/dev/null
  done < "$groups"
  for pid in $original_pid "${slot_pid[@]}"; do
    [ -z "$pid" ] || kill -TERM "$pid" 2>/dev/null
  done
  exit 130
}
trap stop INT TERM

# Run a check in a process group of its own, listed in groups.txt
guarded() {
  local limit=$1 pid
  shift
  timeout "$limit" "$@" &
  pid=$!
  echo "$pid" >> "$groups"
  wait "$pid"
}

# Pin each copy to a processor of its own
# The bench and unit builds start several compiler jobs each, so the pinning keeps the whole run
# to HAND_MUTANT_JOBS processors.
mapfile -t processors < <(taskset -cp $$ | sed 's/.*: //' | tr ',' '\n' | while IFS=- read -r first last; do
  seq "$first" "${last:-$first}"; done)
if [ "$jobs" -lt 1 ] || [ "$jobs" -gt ${#processors[@]} ]; then
  say "HAND_MUTANT_JOBS=$jobs, but ${#processors[@]} processors are available"
  exit 1
fi

# Collect the mutants of every list
mutant_names=()
declare -A mutant_patch mutant_kind mutant_text
for folder in "${folders[@]}"; do
  list=$folder/mutants.txt
  if [ ! -f "$list" ]; then
    say "no mutant list $list"
    exit 1
  fi
  while IFS=$'\t' read -r name kind text; do
    case "$name" in ''|'#'*) continue ;; esac
    if [ -n "${mutant_patch[$name]:-}" ]; then
      say "$name is listed twice, in ${mutant_patch[$name]%/*} and $folder"
      exit 1
    fi
    mutant_names+=("$name")
    mutant_patch[$name]=$folder/$name.patch
    mutant_kind[$name]=$kind
    mutant_text[$name]=$text
  done < "$list"
done

# Keep the mutants named on the command line or in HAND_MUTANTS
if [ ${#names[@]} -eq 0 ] && [ -n "${HAND_MUTANTS:-}" ]; then
  read -r -a names <<< "$HAND_MUTANTS"
fi
if [ ${#names[@]} -gt 0 ]; then
  for name in "${names[@]}"; do
    if [ -z "${mutant_patch[$name]:-}" ]; then
      say "no list names the mutant $name"
      exit 1
    fi
  done
  mutant_names=("${names[@]}")
fi
if [ ${#mutant_names[@]} -eq 0 ]; then
  say "the lists in ${folders[*]} name no mutant to run"
  exit 1
fi

# Copy the sources that the bench and the unit testbenches read
sources="rtl tb model tests design.json"

copy() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1"
  for item in $sources; do
    cp -r "$root/$item" "$work/$1/"
  done
}

# Run every bench run on the extended bench and every unit script in a copy, and print each check
# that fails
# A line that begins with "build" means that the copy could not be built. A unit script that
# reads none of the changed RTL files CHANGED builds the same testbenches as in the original
# copy, which passed, so it is skipped and named in NAME/skipped.txt.
checks() {
  local dir=$work/$1 cpus=$2 changed=${3:-} status line script label
  (cd "$dir" && BENCH=extended guarded "$bench_timeout" taskset -c "$cpus" tests/run_bench.sh) > "$dir/bench.txt" 2>&1
  status=$?
  if grep -q '^run_bench: build failed' "$dir/bench.txt"; then
    echo "build of the bench ($(grep -m 1 '%Error' "$dir/build/tb-ext/build.log" | cut -c1-120))"
  elif [ $status -eq 124 ]; then
    echo "bench (timed out after $bench_timeout s)"
  fi
  for entry in $( { jq -r '.bench.plusargs[]' "$dir/design.json"; grep -v '^#' "$dir/tests/bench/runs.txt"; } \
      | sed -n 's/^+test=\([^ ]*\).*/\1/p'); do
    line=$(grep "^PASS $entry \|^FAIL $entry " "$dir/bench.txt")
    case "$line" in
      PASS*) ;;
      FAIL*) echo "$entry ($(grep -s '^BENCH' "$dir/build/tb-ext/$entry.log" | tail -n 1))" ;;
      *) grep -q '^run_bench: build failed' "$dir/bench.txt" || echo "$entry (no verdict)" ;;
    esac
  done
  [ $status -eq 0 ] || grep -q 'failed, [0-9.]* s of simulation$' "$dir/bench.txt" \
    || grep -q '^run_bench: build failed' "$dir/bench.txt" || echo "run_bench.sh (exit $status)"

  for script in "$dir"/tests/unit/run_*.sh; do
    script=$(basename "$script")
    if [ -n "$changed" ] && ! grep -oE 'rtl/[A-Za-z0-9_]+\.sv' "$dir/tests/unit/$script" | sed 's|.*/||' \
        | grep -qxF -f <(echo "$changed" | tr ' ' '\n'); then
      echo "$script" >> "$dir/skipped.txt"
      continue
    fi
    (cd "$dir" && UNIT_WORK=$dir/build/unit guarded "$unit_timeout" taskset -c "$cpus" tests/unit/$script) \
      > "$dir/unit_${script%.sh}.txt" 2>&1
    status=$?
    [ $status -eq 0 ] && continue
    if grep -q ': build failed' "$dir/unit_${script%.sh}.txt"; then
      echo "build of $script ($(grep -m 1 ': build failed' "$dir/unit_${script%.sh}.txt" | cut -d: -f1))"
      continue
    fi
    if [ $status -eq 124 ]; then
      echo "$script (timed out after $unit_timeout s)"
      continue
    fi

    # Name each testbench of the script that gave no pass
    local failing
    failing=$(awk '
      function close_section() {
        if (label != "" && !passed && failed) printf "%s%s: %s", (count++ ? "; " : ""), label, first
      }
      /^== / { close_section(); label = $2; passed = 0; failed = 0; first = ""; next }
      /^1 passed, 0 failed$/ { passed = 1; next }
      /ERROR|FAIL|%Error|mismatch|Traceback|failed|no .* dump/ {
        failed = 1; if (first == "") first = substr($0, 1, 100)
      }
      END { close_section() }' "$dir/unit_${script%.sh}.txt")
    echo "$script (${failing:-exit $status})"
  done
}

# Check the original copy first
start=$(date +%s)
all_cpus=$(IFS=,; echo "${processors[*]:0:$jobs}")
echo "hand-mutants: original copy on processors $all_cpus, every bench run and unit script"
copy original
checks original "$all_cpus" > "$work/original.failing" &
original_pid=$!
wait "$original_pid"
original_pid=""
failing=$(paste -sd';' "$work/original.failing")
if [ -n "$failing" ]; then
  say "the original copy fails: $failing"
  exit 1
fi
runs=$(grep -c '^PASS ' "$work/original/bench.txt")
say "original copy passes $runs bench runs and $(ls tests/unit/run_*.sh | wc -l) unit scripts ($(( $(date +%s) - start )) s)"

# Patch a fresh copy and run the checks on it, writing the verdict to NAME/verdict.txt
# The patch must apply exactly and change the RTL alone.
mutate() {
  local name=$1 cpu=$2 dir=$work/$1 started changed failing
  started=$(date +%s)
  if [ "${mutant_kind[$name]}" != live ]; then
    mkdir -p "$dir"
    echo "BROKEN kind '${mutant_kind[$name]}' is not live" > "$work/$name.verdict"
    return
  fi
  copy "$name"
  if ! patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d "$dir" < "${mutant_patch[$name]}" \
      > "$dir/patch.txt" 2>&1; then
    echo "BROKEN its patch does not apply exactly, see $dir/patch.txt" > "$work/$name.verdict"
    return
  fi
  changed=$(for item in $sources; do diff -rq -x __pycache__ "$root/$item" "$dir/$item"; done \
    | grep -vc '^Files [^ ]*/rtl/[^ ]* and ')
  if [ "$changed" -ne 0 ] || diff -rq "$root/rtl" "$dir/rtl" > /dev/null; then
    echo "BROKEN the patch must change the RTL and nothing else" > "$work/$name.verdict"
    return
  fi

  changed=$(diff -rq "$root/rtl" "$dir/rtl" | sed -n 's|^Files .*/rtl/\([^ ]*\) and .*|\1|p' | paste -sd' ' -)
  failing=$(checks "$name" "$cpu" "$changed" | paste -sd';' -)
  if echo "$failing" | grep -q '^build \|;build '; then
    echo "BROKEN it does not build: $failing ($(( $(date +%s) - started )) s)" > "$work/$name.verdict"
  elif [ -n "$failing" ]; then
    echo "CAUGHT by $failing ($(( $(date +%s) - started )) s)" > "$work/$name.verdict"
  else
    echo "SURVIVED every check ($(( $(date +%s) - started )) s)" > "$work/$name.verdict"
  fi
  if [ -f "$dir/skipped.txt" ]; then
    sed -i "s/\$/, $(paste -sd' ' "$dir/skipped.txt") skipped as their RTL is unchanged/" "$work/$name.verdict"
  fi
}

# Run the mutants side by side, one a processor
report() {
  local name=$1 verdict
  verdict=$(cat "$work/$name.verdict" 2>/dev/null || echo "BROKEN no verdict was written")
  say "$name $verdict"
}

pending=("${mutant_names[@]}")
for name in "${mutant_names[@]}"; do
  rm -f "$work/$name.verdict"
done
echo "hand-mutants: ${#mutant_names[@]} mutants, $jobs at a time"
while :; do
  busy=0
  for ((slot = 0; slot < jobs; slot++)); do
    pid=${slot_pid[$slot]:-}
    if [ -n "$pid" ] && kill -0 "$pid" 2>/dev/null; then
      busy=$((busy + 1))
      continue
    fi
    if [ -n "$pid" ]; then
      wait "$pid"
      report "${slot_name[$slot]}"
      slot_pid[$slot]=""
    fi
    if [ ${#pending[@]} -gt 0 ]; then
      name=${pending[0]}
      pending=("${pending[@]:1}")
      echo "hand-mutants: $name started on processor ${processors[$slot]}: ${mutant_text[$name]}"
      mutate "$name" "${processors[$slot]}" &
      slot_pid[$slot]=$!
      slot_name[$slot]=$name
      busy=$((busy + 1))
    fi
  done
  [ $busy -eq 0 ] && break
  sleep 2
done

# Sum up in list order
caught=0
survivors=()
broken=()
{
  echo
  printf '%-24s %s\n' mutant verdict
  for name in "${mutant_names[@]}"; do
    verdict=$(cat "$work/$name.verdict" 2>/dev/null || echo "BROKEN no verdict was written")
    printf '%-24s %s\n' "$name" "$verdict"
  done
} >> "$summary"
for name in "${mutant_names[@]}"; do
  case "$(cat "$work/$name.verdict" 2>/dev/null)" in
    CAUGHT*) caught=$((caught + 1)) ;;
    SURVIVED*) survivors+=("$name") ;;
    *) broken+=("$name") ;;
  esac
done
echo >> "$summary"
say "$caught caught, ${#survivors[@]} survived, ${#broken[@]} broken of ${#mutant_names[@]}"
[ ${#survivors[@]} -eq 0 ] || say "survivors: ${survivors[*]}"
[ ${#broken[@]} -eq 0 ] || say "broken: ${broken[*]}"
echo "hand-mutants: summary in $summary"
[ ${#survivors[@]} -eq 0 ] && [ ${#broken[@]} -eq 0 ]
