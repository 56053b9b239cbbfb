s/^MACRO caph_fxs$/MACRO caph_fxs_rev0/
s/^END caph_fxs$/END caph_fxs_rev0/
