rtl/clock_gate.sv
rtl/sram_128x64.sv
rtl/sram_256x64.sv
rtl/sram_256x32.sv
rtl/vector_regfile.sv
rtl/scalar_regfile.sv
rtl/vector_alu.sv
rtl/complex_mul.sv
rtl/scalar_unit.sv
rtl/operand_net.sv
rtl/decode.sv
rtl/fetch.sv
rtl/scratchpad.sv
rtl/stream_in.sv
rtl/report_out.sv
rtl/misima_sync.sv
