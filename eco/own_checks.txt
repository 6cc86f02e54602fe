python3 scripts/compliance.py --out build/own/compliance
scripts/scan_shift.sh
scripts/reset_xcheck.sh
python3 scripts/clock_spacing.py --def "$WCP_FINAL_DEF" --tech build/kit/ihp-sg13g2/lef/sg13g2_tech.lef --relaxed build/flow/trunk_relaxed.txt
scripts/clock_levels.sh
