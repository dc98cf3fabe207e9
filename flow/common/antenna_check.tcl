# Run by the open tool on a DEF of the routed top; writes the antenna report.
read_lef $::env(ANTENNA_TECH_LEF)
foreach lef $::env(ANTENNA_LEFS) {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
