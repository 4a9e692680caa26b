#!/usr/bin/env bash
# Run-time ihp-sg13g2 platform
set -euo pipefail

dest=${1:?usage: flow/platform.sh DEST [WITHDRAWN]}
withdrawn=${2:-RM_IHPSG13_1P_1024x64_c2_bm_bist}
stock=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

for dir in "$stock" "$sram"; do
    [ -d "$dir" ] || { echo "platform: missing $dir" >&2; exit 1; }
done

# copy the stock platform without any memory view
echo "platform: copying $stock to $dest"
rm -rf "$dest.tmp"
mkdir -p "$dest.tmp"
rsync -a --exclude 'RM_IHPSG13_*' "$stock/" "$dest.tmp/"

# take the memory views from the kit's release, less the withdrawn shape
# The stock platform's Liberty gives the SRAM outputs a max_capacitance in
# farads under a picofarad unit, so the kit's own views are used instead.
for kind in lef lib gds cdl verilog; do
    count=0
    for file in "$sram/$kind"/RM_IHPSG13_*; do
        case $(basename "$file") in
            "$withdrawn".* | "$withdrawn"_*) continue ;;
        esac
        cp "$file" "$dest.tmp/$kind/"
        count=$((count + 1))
    done
    echo "platform: $count $kind views from the kit"
done

# drop the withdrawn shape from the platform's own lists
grep -rlF "$withdrawn" "$dest.tmp" | while read -r file; do
    echo "platform: removing $withdrawn from ${file#$dest.tmp/}"
    sed -i "/$withdrawn/d" "$file"
done

rm -rf "$dest"
mv "$dest.tmp" "$dest"
echo "platform: ready in $dest"
