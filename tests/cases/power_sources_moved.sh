#!/usr/bin/env bash
# scripts/power_sources.py --check must fail once a bump in the built feed points has moved from the copy in the
# sign-off configuration. A small built file and configuration stand in for the top's, so that no build is needed.
set -euo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/built.toml" <<'TOML'
# Written by flow/scripts/pdn_top.tcl: 1 VDD and 1 VSS bumps
[power]
sources.VDD = [["M9", 31.820, 17.000], ["M9", 31.820, 21.000]]
sources.VSS = [["M9", 56.820, 42.000], ["M9", 56.820, 46.000]]
TOML
printf 'name = "x"\n\n[files]\nodb = "x.odb"\n' > "$work/config.toml"

# A copy written from the built file passes.
python3 scripts/power_sources.py --write --built "$work/built.toml" --config "$work/config.toml"
python3 scripts/power_sources.py --check --built "$work/built.toml" --config "$work/config.toml"

# One VSS point moved by 10 um.
sed -i 's/56.820, 46.000/66.820, 46.000/' "$work/built.toml"
if python3 scripts/power_sources.py --check --built "$work/built.toml" --config "$work/config.toml"; then
    echo "power_sources_moved: the moved bump was not reported"
    exit 1
fi
echo "power_sources_moved: the moved bump fails as it should"
