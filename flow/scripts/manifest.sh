#!/bin/bash
# ============================================================================
# manifest.sh : Checksums and list of the hand-off views
# ============================================================================

set -euo pipefail

usage="usage: manifest.sh write|check HANDOFF_DIR"
action=${1:?$usage}
handoff=${2:?$usage}
build=${BUILD:-build}

if [ ! -d "$handoff" ]; then
  echo "manifest: no folder $handoff"
  exit 1
fi

# Every file below the folder except the manifest itself
list_files() {
  (cd "$handoff" && find . -type f ! -name 'MANIFEST.*' -printf '%P\n' | LC_ALL=C sort)
}

describe() {
  case $1 in
    */tou_sensor.lef)       echo "sensor abstract, written from the analog team's figures" ;;
    */tou_sensor_ss.lib)    echo "sensor timing, SS 0.63 V 100 C, the analog team's figures" ;;
    */tou_sensor_tt.lib)    echo "sensor timing, TT 0.70 V 25 C, the analog team's figures" ;;
    */tou_sensor_ff.lib)    echo "sensor timing, FF 0.77 V 0 C, the analog team's figures" ;;
    *.gds)                  echo "layout" ;;
    *.lef)                  echo "abstract" ;;
    *_ss.lib)               echo "timing view, SS 0.63 V 100 C" ;;
    *_tt.lib)               echo "timing view, TT 0.70 V 25 C" ;;
    *_ff.lib)               echo "timing view, FF 0.77 V 0 C" ;;
    *_pg.v)                 echo "netlist with supply pins" ;;
    *.v)                    echo "netlist" ;;
    *.spef)                 echo "parasitics, the kit's one extraction corner, for SS and FF" ;;
    *_func_budget.sdc)      echo "port budgets from the top, mode func" ;;
    *_shift_budget.sdc)     echo "port budgets from the top, mode shift" ;;
    *_func.sdc)             echo "constraints, mode func" ;;
    *_shift.sdc)            echo "constraints, mode shift" ;;
    *)                      echo "other" ;;
  esac
}

case $action in

  # --------------------------------------------------------------------------
  # Write
  # --------------------------------------------------------------------------

  write)
    files=$(list_files)
    if [ -z "$files" ]; then
      echo "manifest: $handoff holds no files"
      exit 1
    fi
    (cd "$handoff" && echo "$files" | xargs -d '\n' sha256sum) > "$handoff/MANIFEST.sha256"

    commit=$(git describe --always --dirty 2>/dev/null || echo unknown)
    {
      echo "Chiredzi-TOU hand-off views"
      echo
      echo "Commit      $commit"
      echo "Written     $(date -u '+%Y-%m-%d %H:%M UTC')"
      echo
      echo "Final databases"
      for level in tou_bank tou_rowbuf tou_top; do
        if [ -f "$build/$level/6_final.odb" ]; then
          printf '  %-32s %s\n' "$level/6_final.odb" "$(sha256sum < "$build/$level/6_final.odb" | cut -c1-16)"
        fi
      done
      echo
      printf '%-40s %12s  %-16s  %s\n' File Bytes SHA-256 Contents
      echo "$files" | while read -r file; do
        printf '%-40s %12d  %-16s  %s\n' "$file" "$(stat -c %s "$handoff/$file")" \
          "$(awk -v file="$file" '$2 == file { print substr($1, 1, 16) }' "$handoff/MANIFEST.sha256")" "$(describe "$file")"
      done
      echo
      echo "Read from the platform and not copied: the ASAP7 standard-cell LEF, GDS and"
      echo "Liberty, and the fakeram_256x64 and fakeregfile_128x64 LEF and Liberty,"
      echo "whose Liberty is typical only."
    } > "$handoff/MANIFEST.txt"
    echo "manifest: $(echo "$files" | wc -l) files in $handoff/MANIFEST.sha256"
    ;;

  # --------------------------------------------------------------------------
  # Check
  # --------------------------------------------------------------------------

  check)
    if [ ! -f "$handoff/MANIFEST.sha256" ]; then
      echo "FAIL   handoff: no $handoff/MANIFEST.sha256"
      exit 1
    fi
    failed=0
    if ! (cd "$handoff" && sha256sum --check --strict --quiet MANIFEST.sha256); then
      failed=1
    fi
    listed=$(sed 's/^[0-9a-f]*  //' "$handoff/MANIFEST.sha256" | LC_ALL=C sort)
    added=$(comm -13 <(echo "$listed") <(list_files))
    if [ -n "$added" ]; then
      echo "$added" | sed 's/^/not in the manifest: /'
      failed=1
    fi
    count=$(echo "$listed" | wc -l)
    if [ $failed -ne 0 ]; then
      echo "FAIL   handoff: the views differ from $handoff/MANIFEST.sha256"
      exit 1
    fi
    echo "PASS   handoff: $count files as in $handoff/MANIFEST.sha256"
    ;;

  *)
    echo "$usage"
    exit 1
    ;;
esac
