# The simulator's call for the project's own checks (scripts/checks.mk): Poppy, in four states,
# every register unknown at the start. Cell models carry no timing, so none is switched off.

CHECK_SIM_EXE := poppy

# $(call check_simulate,FILE_LIST,TOP,LOG)
# Exits non-zero on a compile error, an $error, a crash or the time-out.
define check_simulate
	timeout $(CHECK_TIMEOUT) $(CHECK_SIM_EXE) sim -f $(1) --top $(2) --seed 1 \
	    --threads $(CHECK_THREADS) --timescale 1ns/1ps > $(3) 2>&1 \
	    || { grep -v 'warning:' $(3) | tail -20; echo "simulation of $(2) failed, see $(3)"; exit 1; }
endef
