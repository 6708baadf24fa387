# Nets held back from ECO 3's routing would block pins of the spares it uses: the router left
# these violations with every other net held (run Q3). Each runs on Metal1 to Metal4 alone and
# is routed again with the touched nets.

# Metal2 over the Q pin of spare_cfg5_sdfrbpq_0 (LOCK)
_28537_
# Metal2 beside the S pin of spare_cfg5_mux2_1
u_csr.g_filter[1].g_word[2].word_q[1]
# Metal2 beside spare_cfg5_o21ai_1, which keeps its inputs on this net and spare_cfg5_tielo_4
spare_cfg5_tielo_5_net
