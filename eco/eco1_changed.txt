# 1.0 registers whose next state changes in 1.1
u_csr.rdata_q[*]          # INFO.REVISION and the two PHASE_LEVELS words
u_csr.rresp_q[*]          # reads of 0x34 and 0x38 answer OKAY
u_csr.bresp_q[*]          # writes to 0x34 and 0x38 are refused only while UPDATE is set
u_ingress.tick_sample[*]  # black level of the sample's Bayer phase

# registers that the two syntheses merge under different names: 1.1 name = 1.0 name
u_merge.product_chroma2_q[31] = u_merge.product_chroma2_q[30]
