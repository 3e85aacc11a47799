QCU_HUB_RTL ?= rtl/qcu_pkg.sv rtl/qcu_clock_gate.sv rtl/qcu_sync.sv rtl/qcu_sram_256x64.sv \
  $(sort $(wildcard rtl/hub/*.sv))
