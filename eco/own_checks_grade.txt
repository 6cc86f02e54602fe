scripts/clock_report.sh
scripts/power_corners.sh
scripts/ir_corners.sh "$(dirname "$WCP_FINAL_DEF")"
