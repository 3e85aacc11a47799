QCU_SLICE_RTL ?= rtl/qcu_pkg.sv rtl/qcu_clock_gate.sv rtl/qcu_sync.sv rtl/qcu_rf_64x64.sv \
  $(sort $(wildcard rtl/slice/*.sv))
