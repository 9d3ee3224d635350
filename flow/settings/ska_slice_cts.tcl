# CLOCK TREE, SLICE
# The registers of the data word chosen in cycle 7 end the slice's longest
# paths (from the aligned and local registers through the data way select),
# while cycle 8 starts from their registered syndrome with time to spare.
# They are clocked one RVT buffer later than the rest of their leaves. The
# corrected flag's register is named after the decoded_corrected wire.
set cts(late_registers) {u_pipeline.s7_data_code* u_pipeline.s7_data_syndrome*
                         u_pipeline.decoded_corrected*}
set cts(late_buffer)    BUFx4_ASAP7_75t_R
