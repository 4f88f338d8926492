# ldpc_dec sources
ldpc_dec_RTL ?= $(sort $(wildcard rtl/ldpc_dec/*.sv)) \
    rtl/lib/clock_gate.sv rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv \
    rtl/lib/sram_2p_512x32.sv rtl/lib/sram_2p_1024x32.sv
ldpc_dec_PERIOD := 9.765625
