#!/bin/sh
# Gate-level simulation of a file list
# Usage: sim_gates.sh FILE_LIST TOP. Poppy runs the netlist from X with the
# cells' functional models; -nospecify drops their timing checks.
exec poppy sim -f "$1" --top "$2" -nospecify --threads 4
