#!/usr/bin/env bash
# Run-time IHP SG13G2 platform: the flow's stock platform plus the two-port SRAMs this design uses
#
#   flow/kit/setup_platform.sh [--out DIR] [MACRO ...]
#
# With no MACRO the list comes from KIT_MACROS. DIR defaults to build/platform/ihp-sg13g2.

set -euo pipefail

withdrawn="RM_IHPSG13_2P_1024x32_c2_bm_bist"
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C"

fail() {
    echo "setup_platform: $*" >&2
    exit 1
}

# Arguments
out="build/platform/ihp-sg13g2"
macros=()
while (($#)); do
    case "$1" in
        --out) out="${2:?--out needs a folder}"; shift 2 ;;
        -*) fail "unknown option $1" ;;
        *) macros+=("$1"); shift ;;
    esac
done
if ((${#macros[@]} == 0)); then
    read -r -a macros <<<"${KIT_MACROS:-}"
fi
((${#macros[@]})) || fail "no macro requested (give names or set KIT_MACROS)"

# The memory release withdrew this macro, so a request for it is an error and not a warning
for macro in "${macros[@]}"; do
    if [[ "$macro" == "$withdrawn" ]]; then
        fail "$withdrawn is withdrawn in this memory release and must not be used; rebank onto RM_IHPSG13_2P_512x32_c2_bm_bist pairs"
    fi
done

# Sources
: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
stock="$FLOW_HOME/platforms/ihp-sg13g2"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"
[[ -f "$stock/config.mk" ]] || fail "no stock platform at $stock"
[[ -d "$sram" ]] || fail "no SRAM library at $sram"

for macro in "${macros[@]}"; do
    views=("$sram/lef/$macro.lef" "$sram/gds/$macro.gds")
    for corner in $corners; do
        views+=("$sram/lib/${macro}_$corner.lib")
    done
    for view in "${views[@]}"; do
        [[ -f "$view" ]] || fail "macro $macro: missing view $view"
    done
done

# The platform lives outside the repository and outside the flow's own tree
repository="$(git -C "$(dirname "$0")" rev-parse --show-toplevel 2>/dev/null || (cd "$(dirname "$0")/../.." && pwd))"
mkdir -p "$(dirname "$out")"
target="$(realpath -m "$out")"
for forbidden in "$(realpath "$repository")" "$(realpath "$FLOW_HOME")"; do
    if [[ "$target/" == "$forbidden/"* ]]; then
        fail "$out resolves to $target, inside $forbidden; give a folder outside it (build/ is a link out of the repository)"
    fi
done

# Stock platform
staging="$target.staging.$$"
trap 'rm -rf "$staging"' EXIT
rm -rf "$staging"
cp -a "$stock" "$staging"

# The stock downloader lists every macro of the kit, the withdrawn one included, and the flow never runs it
rm -f "$staging/sg13g2_update.py"

# Macro views
mkdir -p "$staging/verilog" "$staging/cdl"
for macro in "${macros[@]}"; do
    cp "$sram/lef/$macro.lef" "$staging/lef/"
    cp "$sram/gds/$macro.gds" "$staging/gds/"
    for corner in $corners; do
        cp "$sram/lib/${macro}_$corner.lib" "$staging/lib/"
    done
    [[ -f "$sram/verilog/$macro.v" ]] && cp "$sram/verilog/$macro.v" "$staging/verilog/"
    [[ -f "$sram/cdl/$macro.cdl" ]] && cp "$sram/cdl/$macro.cdl" "$staging/cdl/"
done
cp "$sram"/verilog/RM_IHPSG13_2P_core_behavioral*.v "$staging/verilog/"

# Macro lists for the flow
{
    echo "# Written by flow/kit/setup_platform.sh"
    echo "export KIT_MACROS = ${macros[*]}"
    echo "export KIT_MACRO_LEFS = $(printf '$(PLATFORM_DIR)/lef/%s.lef ' "${macros[@]}")"
    echo "export KIT_MACRO_GDS = $(printf '$(PLATFORM_DIR)/gds/%s.gds ' "${macros[@]}")"
    echo "export KIT_MACRO_SLOW_LIBS = $(printf '$(PLATFORM_DIR)/lib/%s_slow_1p08V_125C.lib ' "${macros[@]}")"
    echo "export KIT_MACRO_TYP_LIBS = $(printf '$(PLATFORM_DIR)/lib/%s_typ_1p20V_25C.lib ' "${macros[@]}")"
    echo "export KIT_MACRO_FAST_LIBS = $(printf '$(PLATFORM_DIR)/lib/%s_fast_1p32V_m55C.lib ' "${macros[@]}")"
} >"$staging/macros.mk"
printf '%s\n' "${macros[@]}" >"$staging/macros.txt"

# Nothing in the finished platform may name the withdrawn macro
named="$(grep -rlaF "${withdrawn%_c2_bm_bist}" "$staging" || true)"
[[ -z "$named" ]] || fail "the platform still names $withdrawn in: $named"

rm -rf "$target"
mv "$staging" "$target"
trap - EXIT
echo "setup_platform: $target with ${macros[*]}"
