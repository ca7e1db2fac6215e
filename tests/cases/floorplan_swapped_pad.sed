# expect: west pads in order
# adc_i[0] and adc_i[1] trade places on the west edge
s/u_pads\.pad_adc_i_0\b/u_pads.pad_adc_i_swap/g
s/u_pads\.pad_adc_i_1\b/u_pads.pad_adc_i_0/g
s/u_pads\.pad_adc_i_swap\b/u_pads.pad_adc_i_1/g
