# Tool commands of the project's own checks (checks/checks.mk), run from the repository root

CHECK_THREADS ?= 3

# Four-state simulation with the kit's functional models and no timing
CHECK_SIM = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify -DFUNCTIONAL

# Two-state build for the scan flush, with Verilator's options
CHECK_VERILATE = poppy verilate --binary --timing -Wno-fatal \
  --timescale 1ns/1ps -j $(CHECK_THREADS)

# Timing sessions on a layout
CHECK_STA = laypnr -no_init -no_splash -exit -threads $(CHECK_THREADS)
