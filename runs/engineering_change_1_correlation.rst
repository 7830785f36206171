.. Written by flow/checks/correlation.py from the flow's and sign-off's timing of one final database.

Flow timing against sign-off
============================

The flow's timing stage with the cell Liberty that sign-off reads (build/ec1/flow/timing/platform) against sign-off's timing of the same final database, in ns. The check fails on a difference over 20 ps.

Worst slacks
------------

.. csv-table::
   :header: mode, corner, figure, flow, sign-off, difference

   func, slow, worst setup side, 0.000, 0.000, +0.000
   func, slow, worst register setup, 0.496, 0.496, +0.000
   func, slow, worst hold side, 0.184, 0.184, +0.000
   func, slow, worst register hold, 0.184, 0.184, +0.000
   func, typ, worst setup side, 0.000, 0.000, +0.000
   func, typ, worst register setup, 1.656, 1.656, +0.000
   func, typ, worst hold side, 0.111, 0.111, +0.000
   func, typ, worst register hold, 0.111, 0.111, +0.000
   func, fast, worst setup side, 0.000, 0.000, +0.000
   func, fast, worst register setup, 2.297, 2.297, +0.000
   func, fast, worst hold side, 0.062, 0.062, +0.000
   func, fast, worst register hold, 0.062, 0.062, +0.000
   shift, slow, worst setup side, 8.445, 8.445, +0.000
   shift, slow, worst register setup, 17.328, 17.328, +0.000
   shift, slow, worst hold side, 0.184, 0.184, +0.000
   shift, slow, worst register hold, 0.184, 0.184, +0.000
   shift, typ, worst setup side, 9.013, 9.013, +0.000
   shift, typ, worst register setup, 18.383, 18.383, +0.000
   shift, typ, worst hold side, 0.111, 0.111, +0.000
   shift, typ, worst register hold, 0.111, 0.111, +0.000
   shift, fast, worst setup side, 9.332, 9.332, +0.000
   shift, fast, worst register setup, 18.948, 18.948, +0.000
   shift, fast, worst hold side, 0.062, 0.062, +0.000
   shift, fast, worst register hold, 0.062, 0.062, +0.000

The 20 worst endpoints of each mode and corner
----------------------------------------------

.. csv-table::
   :header: mode, corner, check, endpoint, flow, sign-off, difference

   func, slow, setup, "u_result_buffer.read_pointer[8]$_DFFE_PN0P_/D", 0.496, 0.496, +0.000
   func, slow, setup, "u_demodulator.g_word[0].word_a[19]$_DFF_P_/D", 0.566, 0.566, +0.000
   func, slow, setup, "result_memory_read_data[3]$_DFF_P_/D", 0.589, 0.589, +0.000
   func, slow, setup, "u_demodulator.g_word[8].word_a[19]$_DFF_P_/D", 0.595, 0.595, +0.000
   func, slow, setup, "u_demodulator.g_word[0].word_a[21]$_DFF_P_/D", 0.597, 0.597, +0.000
   func, slow, setup, "result_memory_read_data[1]$_DFF_P_/D", 0.600, 0.600, +0.000
   func, slow, setup, "u_demodulator.g_word[4].word_a[21]$_DFF_P_/D", 0.611, 0.611, +0.000
   func, slow, setup, "u_demodulator.g_word[2].word_b[18]$_DFF_P_/D", 0.613, 0.613, +0.000
   func, slow, setup, "u_result_buffer.read_pointer[7]$_DFFE_PN0P_/D", 0.613, 0.613, +0.000
   func, slow, setup, "u_demodulator.g_word[5].word_a[21]$_DFF_P_/D", 0.615, 0.615, +0.000
   func, slow, setup, "u_demodulator.g_word[4].word_a[25]$_DFF_P_/D", 0.618, 0.618, +0.000
   func, slow, setup, "result_memory_read_data[0]$_DFF_P_/D", 0.621, 0.621, +0.000
   func, slow, setup, "u_demodulator.g_word[6].word_a[21]$_DFF_P_/D", 0.622, 0.622, +0.000
   func, slow, setup, "u_demodulator.g_word[11].word_a[19]$_DFF_P_/D", 0.632, 0.632, +0.000
   func, slow, setup, "result_memory_read_data[7]$_DFF_P_/D", 0.633, 0.633, +0.000
   func, slow, setup, "result_memory_read_data[8]$_DFF_P_/D", 0.633, 0.633, +0.000
   func, slow, setup, "u_demodulator.g_word[0].word_a[25]$_DFF_P_/D", 0.634, 0.634, +0.000
   func, slow, setup, "u_demodulator.g_word[5].word_a[25]$_DFF_P_/D", 0.637, 0.637, +0.000
   func, slow, setup, "sum_a[21]$_DFF_P_/D", 0.640, 0.640, +0.000
   func, slow, setup, "result_memory_read_data[6]$_DFF_P_/D", 0.644, 0.644, +0.000
   func, slow, hold, "u_normalizer.chain_quotient[21]$_DFF_P_/SCD", 0.184, 0.184, +0.000
   func, slow, hold, "u_normalizer.chain_quotient[23]$_DFF_P_/SCD", 0.193, 0.193, +0.000
   func, slow, hold, "u_normalizer.scaled_magnitude[2]$_DFF_P_/SCD", 0.224, 0.224, +0.000
   func, slow, hold, "u_normalizer.scaled_magnitude[7]$_DFF_P_/SCD", 0.229, 0.229, +0.000
   func, slow, hold, "u_result_buffer.lost$_DFFE_PN0P_/SCD", 0.232, 0.232, +0.000
   func, slow, hold, "u_spot_queue.g_entry[7].entry[19]$_DFF_P_/SCD", 0.236, 0.236, +0.000
   func, slow, hold, "u_spot_queue.g_entry[7].entry[20]$_DFF_P_/SCD", 0.236, 0.236, +0.000
   func, slow, hold, "u_normalizer.chain_quotient[42]$_DFF_P_/SCD", 0.238, 0.238, +0.000
   func, slow, hold, "u_normalizer.chain_divisor[2]$_DFF_P_/SCD", 0.244, 0.244, +0.000
   func, slow, hold, "u_normalizer.chain_quotient[22]$_DFF_P_/SCD", 0.248, 0.248, +0.000
   func, slow, hold, "u_normalizer.chain_tag[29]$_DFF_P_/D", 0.254, 0.254, +0.000
   func, slow, hold, "u_result_buffer.read_pointer[0]$_DFFE_PN0P_/SCD", 0.255, 0.255, +0.000
   func, slow, hold, "u_normalizer.chain_tag[28]$_DFF_P_/D", 0.255, 0.255, +0.000
   func, slow, hold, "u_normalizer.chain_quotient[49]$_DFF_P_/D", 0.256, 0.256, +0.000
   func, slow, hold, "u_spot_queue.g_entry[8].entry[26]$_DFF_P_/SCD", 0.257, 0.257, +0.000
   func, slow, hold, "u_spot_queue.g_entry[8].entry[27]$_DFF_P_/SCD", 0.258, 0.258, +0.000
   func, slow, hold, "u_normalizer.chain_tag[21]$_DFF_P_/D", 0.259, 0.259, +0.000
   func, slow, hold, "u_normalizer.chain_quotient[48]$_DFF_P_/D", 0.261, 0.261, +0.000
   func, slow, hold, "u_normalizer.chain_divisor[26]$_DFF_P_/SCD", 0.262, 0.262, +0.000
   func, slow, hold, "u_delay0.read_pending$_SDFF_PN0_/SCD", 0.263, 0.263, +0.000
   func, typ, setup, "u_result_buffer.read_pointer[8]$_DFFE_PN0P_/D", 1.656, 1.656, +0.000
   func, typ, setup, "delay_write_data[3]$_DFF_P_/D", 1.733, 1.733, +0.000
   func, typ, setup, "u_result_buffer.read_pointer[7]$_DFFE_PN0P_/D", 1.740, 1.740, +0.000
   func, typ, setup, "u_result_buffer.read_pointer[6]$_DFFE_PN0P_/D", 1.819, 1.819, +0.000
   func, typ, setup, "delay_write_data[85]$_DFF_P_/D", 1.820, 1.820, +0.000
   func, typ, setup, "delay_write_data[76]$_DFF_P_/D", 1.880, 1.880, +0.000
   func, typ, setup, "delay_write_data[35]$_DFF_P_/D", 1.908, 1.908, +0.000
   func, typ, setup, "delay_write_data[74]$_DFF_P_/D", 1.930, 1.930, +0.000
   func, typ, setup, "delay_write_data[82]$_DFF_P_/D", 1.931, 1.931, +0.000
   func, typ, setup, "delay_write_data[91]$_DFF_P_/D", 1.931, 1.931, +0.000
   func, typ, setup, "u_result_buffer.read_pointer[5]$_DFFE_PN0P_/D", 1.942, 1.942, +0.000
   func, typ, setup, "delay_write_data[80]$_DFF_P_/D", 1.953, 1.953, +0.000
   func, typ, setup, "delay_write_data[37]$_DFF_P_/D", 1.971, 1.971, +0.000
   func, typ, setup, "delay_write_data[54]$_DFF_P_/D", 1.980, 1.980, +0.000
   func, typ, setup, "delay_write_data[55]$_DFF_P_/D", 1.980, 1.980, +0.000
   func, typ, setup, "delay_write_data[81]$_DFF_P_/D", 1.985, 1.985, +0.000
   func, typ, setup, "delay_write_data[34]$_DFF_P_/D", 2.008, 2.008, +0.000
   func, typ, setup, "delay_write_data[77]$_DFF_P_/D", 2.025, 2.025, +0.000
   func, typ, setup, "delay_write_data[75]$_DFF_P_/D", 2.040, 2.040, +0.000
   func, typ, setup, "delay_write_data[58]$_DFF_P_/D", 2.046, 2.046, +0.000
   func, typ, hold, "u_normalizer.chain_quotient[21]$_DFF_P_/SCD", 0.111, 0.111, +0.000
   func, typ, hold, "u_normalizer.chain_quotient[23]$_DFF_P_/SCD", 0.123, 0.123, +0.000
   func, typ, hold, "u_spot_queue.g_entry[7].entry[19]$_DFF_P_/SCD", 0.132, 0.132, +0.000
   func, typ, hold, "u_spot_queue.g_entry[7].entry[20]$_DFF_P_/SCD", 0.132, 0.132, +0.000
   func, typ, hold, "u_normalizer.scaled_magnitude[2]$_DFF_P_/SCD", 0.137, 0.137, +0.000
   func, typ, hold, "u_result_buffer.lost$_DFFE_PN0P_/SCD", 0.138, 0.138, +0.000
   func, typ, hold, "u_normalizer.scaled_magnitude[7]$_DFF_P_/SCD", 0.141, 0.141, +0.000
   func, typ, hold, "u_spot_queue.g_entry[8].entry[26]$_DFF_P_/SCD", 0.144, 0.144, +0.000
   func, typ, hold, "u_spot_queue.g_entry[8].entry[27]$_DFF_P_/SCD", 0.146, 0.146, +0.000
   func, typ, hold, "u_normalizer.chain_quotient[49]$_DFF_P_/D", 0.149, 0.149, +0.000
   func, typ, hold, "u_normalizer.chain_tag[29]$_DFF_P_/D", 0.149, 0.149, +0.000
   func, typ, hold, "u_normalizer.chain_tag[28]$_DFF_P_/D", 0.150, 0.150, +0.000
   func, typ, hold, "u_normalizer.chain_divisor[2]$_DFF_P_/SCD", 0.152, 0.152, +0.000
   func, typ, hold, "u_normalizer.chain_quotient[52]$_DFF_P_/D", 0.152, 0.152, +0.000
   func, typ, hold, "u_coef1.memory_write_data[11]$_DFF_P_/SCD", 0.153, 0.153, +0.000
   func, typ, hold, "u_normalizer.chain_tag[21]$_DFF_P_/D", 0.153, 0.153, +0.000
   func, typ, hold, "u_normalizer.chain_quotient[48]$_DFF_P_/D", 0.154, 0.154, +0.000
   func, typ, hold, "u_normalizer.chain_quotient[42]$_DFF_P_/SCD", 0.154, 0.154, +0.000
   func, typ, hold, "u_normalizer.chain_tag[25]$_DFF_P_/D", 0.154, 0.154, +0.000
   func, typ, hold, "u_normalizer.chain_quotient[55]$_DFF_P_/D", 0.154, 0.154, +0.000
   func, fast, setup, "delay_write_data[3]$_DFF_P_/D", 2.297, 2.297, +0.000
   func, fast, setup, "u_result_buffer.read_pointer[8]$_DFFE_PN0P_/D", 2.300, 2.300, +0.000
   func, fast, setup, "delay_write_data[85]$_DFF_P_/D", 2.343, 2.343, +0.000
   func, fast, setup, "u_result_buffer.read_pointer[7]$_DFFE_PN0P_/D", 2.360, 2.360, +0.000
   func, fast, setup, "delay_write_data[76]$_DFF_P_/D", 2.379, 2.379, +0.000
   func, fast, setup, "delay_write_data[35]$_DFF_P_/D", 2.397, 2.397, +0.000
   func, fast, setup, "delay_write_data[74]$_DFF_P_/D", 2.401, 2.401, +0.000
   func, fast, setup, "u_result_buffer.read_pointer[6]$_DFFE_PN0P_/D", 2.405, 2.405, +0.000
   func, fast, setup, "delay_write_data[91]$_DFF_P_/D", 2.407, 2.407, +0.000
   func, fast, setup, "delay_write_data[82]$_DFF_P_/D", 2.409, 2.409, +0.000
   func, fast, setup, "delay_write_data[80]$_DFF_P_/D", 2.418, 2.418, +0.000
   func, fast, setup, "delay_write_data[37]$_DFF_P_/D", 2.431, 2.431, +0.000
   func, fast, setup, "delay_write_data[55]$_DFF_P_/D", 2.433, 2.433, +0.000
   func, fast, setup, "delay_write_data[54]$_DFF_P_/D", 2.436, 2.436, +0.000
   func, fast, setup, "delay_write_data[81]$_DFF_P_/D", 2.439, 2.439, +0.000
   func, fast, setup, "delay_write_data[34]$_DFF_P_/D", 2.442, 2.442, +0.000
   func, fast, setup, "delay_write_data[77]$_DFF_P_/D", 2.454, 2.454, +0.000
   func, fast, setup, "delay_write_data[58]$_DFF_P_/D", 2.466, 2.466, +0.000
   func, fast, setup, "delay_write_data[75]$_DFF_P_/D", 2.467, 2.467, +0.000
   func, fast, setup, "delay_write_data[32]$_DFF_P_/D", 2.475, 2.475, +0.000
   func, fast, hold, "u_coef1.memory_write_data[11]$_DFF_P_/SCD", 0.062, 0.062, +0.000
   func, fast, hold, "u_spot_queue.g_entry[7].entry[19]$_DFF_P_/SCD", 0.067, 0.067, +0.000
   func, fast, hold, "u_spot_queue.g_entry[7].entry[20]$_DFF_P_/SCD", 0.067, 0.067, +0.000
   func, fast, hold, "u_normalizer.chain_quotient[21]$_DFF_P_/SCD", 0.069, 0.069, +0.000
   func, fast, hold, "u_coef0.memory_write_data[19]$_DFF_P_/SCD", 0.070, 0.070, +0.000
   func, fast, hold, "u_result_buffer.lost$_DFFE_PN0P_/SCD", 0.071, 0.071, +0.000
   func, fast, hold, "u_coef1.memory_write_data[0]$_DFF_P_/SCD", 0.072, 0.072, +0.000
   func, fast, hold, "u_spot_queue.g_entry[8].entry[26]$_DFF_P_/SCD", 0.074, 0.074, +0.000
   func, fast, hold, "u_demodulator.g_word[5].word_b[10]$_DFF_P_/SCD", 0.075, 0.075, +0.000
   func, fast, hold, "u_spot_queue.g_entry[8].entry[27]$_DFF_P_/SCD", 0.076, 0.076, +0.000
   func, fast, hold, "u_demodulator.g_word[5].word_b[1]$_DFF_P_/SCD", 0.076, 0.076, +0.000
   func, fast, hold, "u_demodulator.g_word[1].word_a[6]$_DFF_P_/SCD", 0.077, 0.077, +0.000
   func, fast, hold, "u_demodulator.g_word[7].word_a[10]$_DFF_P_/SCD", 0.079, 0.079, +0.000
   func, fast, hold, "u_spot_queue.g_entry[1].entry[12]$_DFF_P_/SCD", 0.080, 0.080, +0.000
   func, fast, hold, "u_normalizer.scaled_magnitude[2]$_DFF_P_/SCD", 0.080, 0.080, +0.000
   func, fast, hold, "u_spot_queue.g_entry[3].entry[24]$_DFF_P_/SCD", 0.081, 0.081, +0.000
   func, fast, hold, "u_normalizer.scaled_magnitude[7]$_DFF_P_/SCD", 0.084, 0.084, +0.000
   func, fast, hold, "u_position.u_gate_z.enable$_DFF_PN0_/SCD", 0.085, 0.085, +0.000
   func, fast, hold, "u_spot_queue.g_entry[3].entry[0]$_DFF_P_/SCD", 0.085, 0.085, +0.000
   func, fast, hold, "result_memory_address[5]$_DFF_P_/SCD", 0.085, 0.085, +0.000
   shift, slow, setup, "u_sine.memory_write_data[12]$_DFF_P_/D", 17.328, 17.328, +0.000
   shift, slow, setup, "u_coef1.memory_write_data[44]$_DFF_P_/D", 17.339, 17.339, +0.000
   shift, slow, setup, "u_sine.memory_write_data[9]$_DFF_P_/D", 17.342, 17.342, +0.000
   shift, slow, setup, "u_delay0.read_enable$_DFF_P_/D", 17.483, 17.483, +0.000
   shift, slow, setup, "u_delay1.read_enable$_DFF_P_/D", 17.519, 17.519, +0.000
   shift, slow, setup, "u_coef1.memory_write_data[43]$_DFF_P_/D", 17.531, 17.531, +0.000
   shift, slow, setup, "u_coef1.memory_write_data[35]$_DFF_P_/D", 17.544, 17.544, +0.000
   shift, slow, setup, "u_sine.memory_write_data[14]$_DFF_P_/D", 17.590, 17.590, +0.000
   shift, slow, setup, "u_delay1.memory_address[7]$_DFF_P_/D", 17.619, 17.619, +0.000
   shift, slow, setup, "u_coef1.read_enable$_DFF_P_/D", 17.641, 17.641, +0.000
   shift, slow, setup, "u_coef0.read_enable$_DFF_P_/D", 17.645, 17.645, +0.000
   shift, slow, setup, "u_delay0.memory_enable$_DFF_P_/D", 17.661, 17.661, +0.000
   shift, slow, setup, "u_delay1.memory_enable$_DFF_P_/D", 17.663, 17.663, +0.000
   shift, slow, setup, "u_delay0.memory_address[1]$_DFF_P_/D", 17.670, 17.670, +0.000
   shift, slow, setup, "u_delay1.memory_address[1]$_DFF_P_/D", 17.672, 17.672, +0.000
   shift, slow, setup, "u_sine.memory_write_data[15]$_DFF_P_/D", 17.675, 17.675, +0.000
   shift, slow, setup, "u_sine.memory_write_data[3]$_DFF_P_/D", 17.681, 17.681, +0.000
   shift, slow, setup, "u_delay0.memory_address[7]$_DFF_P_/D", 17.685, 17.685, +0.000
   shift, slow, setup, "u_coef1.write_enable$_DFF_P_/D", 17.689, 17.689, +0.000
   shift, slow, setup, "u_delay0.memory_address[3]$_DFF_P_/D", 17.689, 17.689, +0.000
   shift, slow, hold, "u_normalizer.chain_quotient[21]$_DFF_P_/SCD", 0.184, 0.184, +0.000
   shift, slow, hold, "u_normalizer.chain_quotient[23]$_DFF_P_/SCD", 0.193, 0.193, +0.000
   shift, slow, hold, "u_normalizer.scaled_magnitude[2]$_DFF_P_/SCD", 0.224, 0.224, +0.000
   shift, slow, hold, "u_normalizer.scaled_magnitude[7]$_DFF_P_/SCD", 0.229, 0.229, +0.000
   shift, slow, hold, "u_result_buffer.lost$_DFFE_PN0P_/SCD", 0.232, 0.232, +0.000
   shift, slow, hold, "u_spot_queue.g_entry[7].entry[19]$_DFF_P_/SCD", 0.236, 0.236, +0.000
   shift, slow, hold, "u_spot_queue.g_entry[7].entry[20]$_DFF_P_/SCD", 0.236, 0.236, +0.000
   shift, slow, hold, "u_normalizer.chain_quotient[42]$_DFF_P_/SCD", 0.238, 0.238, +0.000
   shift, slow, hold, "u_normalizer.chain_divisor[2]$_DFF_P_/SCD", 0.244, 0.244, +0.000
   shift, slow, hold, "u_normalizer.chain_quotient[22]$_DFF_P_/SCD", 0.248, 0.248, +0.000
   shift, slow, hold, "u_normalizer.chain_tag[29]$_DFF_P_/D", 0.254, 0.254, +0.000
   shift, slow, hold, "u_result_buffer.read_pointer[0]$_DFFE_PN0P_/SCD", 0.255, 0.255, +0.000
   shift, slow, hold, "u_normalizer.chain_tag[28]$_DFF_P_/D", 0.255, 0.255, +0.000
   shift, slow, hold, "u_normalizer.chain_quotient[49]$_DFF_P_/D", 0.256, 0.256, +0.000
   shift, slow, hold, "u_spot_queue.g_entry[8].entry[26]$_DFF_P_/SCD", 0.257, 0.257, +0.000
   shift, slow, hold, "u_spot_queue.g_entry[8].entry[27]$_DFF_P_/SCD", 0.258, 0.258, +0.000
   shift, slow, hold, "u_normalizer.chain_tag[21]$_DFF_P_/D", 0.259, 0.259, +0.000
   shift, slow, hold, "u_normalizer.chain_quotient[48]$_DFF_P_/D", 0.261, 0.261, +0.000
   shift, slow, hold, "u_normalizer.chain_divisor[26]$_DFF_P_/SCD", 0.262, 0.262, +0.000
   shift, slow, hold, "u_delay0.read_pending$_SDFF_PN0_/SCD", 0.263, 0.263, +0.000
   shift, typ, setup, "u_sine.memory_write_data[12]$_DFF_P_/D", 18.383, 18.383, +0.000
   shift, typ, setup, "u_coef1.memory_write_data[44]$_DFF_P_/D", 18.386, 18.386, +0.000
   shift, typ, setup, "u_sine.memory_write_data[9]$_DFF_P_/D", 18.397, 18.397, +0.000
   shift, typ, setup, "u_delay0.read_enable$_DFF_P_/D", 18.433, 18.433, +0.000
   shift, typ, setup, "u_delay1.read_enable$_DFF_P_/D", 18.453, 18.453, +0.000
   shift, typ, setup, "u_coef1.memory_write_data[35]$_DFF_P_/D", 18.456, 18.456, +0.000
   shift, typ, setup, "u_coef1.memory_write_data[43]$_DFF_P_/D", 18.484, 18.484, +0.000
   shift, typ, setup, "u_delay1.memory_address[7]$_DFF_P_/D", 18.513, 18.513, +0.000
   shift, typ, setup, "u_sine.memory_write_data[14]$_DFF_P_/D", 18.520, 18.520, +0.000
   shift, typ, setup, "u_coef1.read_enable$_DFF_P_/D", 18.531, 18.531, +0.000
   shift, typ, setup, "u_coef0.read_enable$_DFF_P_/D", 18.533, 18.533, +0.000
   shift, typ, setup, "u_delay0.memory_address[1]$_DFF_P_/D", 18.536, 18.536, +0.000
   shift, typ, setup, "u_delay1.memory_address[1]$_DFF_P_/D", 18.538, 18.538, +0.000
   shift, typ, setup, "u_delay0.memory_enable$_DFF_P_/D", 18.541, 18.541, +0.000
   shift, typ, setup, "u_delay1.memory_enable$_DFF_P_/D", 18.542, 18.542, +0.000
   shift, typ, setup, "u_delay0.memory_address[3]$_DFF_P_/D", 18.545, 18.545, +0.000
   shift, typ, setup, "u_sine.memory_write_data[3]$_DFF_P_/D", 18.547, 18.547, +0.000
   shift, typ, setup, "u_delay1.memory_address[3]$_DFF_P_/D", 18.548, 18.548, +0.000
   shift, typ, setup, "u_delay0.memory_address[7]$_DFF_P_/D", 18.552, 18.552, +0.000
   shift, typ, setup, "u_delay0.memory_address[2]$_DFF_P_/D", 18.570, 18.570, +0.000
   shift, typ, hold, "u_normalizer.chain_quotient[21]$_DFF_P_/SCD", 0.111, 0.111, +0.000
   shift, typ, hold, "u_normalizer.chain_quotient[23]$_DFF_P_/SCD", 0.123, 0.123, +0.000
   shift, typ, hold, "u_spot_queue.g_entry[7].entry[19]$_DFF_P_/SCD", 0.132, 0.132, +0.000
   shift, typ, hold, "u_spot_queue.g_entry[7].entry[20]$_DFF_P_/SCD", 0.132, 0.132, +0.000
   shift, typ, hold, "u_normalizer.scaled_magnitude[2]$_DFF_P_/SCD", 0.137, 0.137, +0.000
   shift, typ, hold, "u_result_buffer.lost$_DFFE_PN0P_/SCD", 0.138, 0.138, +0.000
   shift, typ, hold, "u_normalizer.scaled_magnitude[7]$_DFF_P_/SCD", 0.141, 0.141, +0.000
   shift, typ, hold, "u_spot_queue.g_entry[8].entry[26]$_DFF_P_/SCD", 0.144, 0.144, +0.000
   shift, typ, hold, "u_spot_queue.g_entry[8].entry[27]$_DFF_P_/SCD", 0.146, 0.146, +0.000
   shift, typ, hold, "u_normalizer.chain_quotient[49]$_DFF_P_/D", 0.149, 0.149, +0.000
   shift, typ, hold, "u_normalizer.chain_tag[29]$_DFF_P_/D", 0.149, 0.149, +0.000
   shift, typ, hold, "u_normalizer.chain_tag[28]$_DFF_P_/D", 0.150, 0.150, +0.000
   shift, typ, hold, "u_normalizer.chain_divisor[2]$_DFF_P_/SCD", 0.152, 0.152, +0.000
   shift, typ, hold, "u_normalizer.chain_quotient[52]$_DFF_P_/D", 0.152, 0.152, +0.000
   shift, typ, hold, "u_coef1.memory_write_data[11]$_DFF_P_/SCD", 0.153, 0.153, +0.000
   shift, typ, hold, "u_normalizer.chain_tag[21]$_DFF_P_/D", 0.153, 0.153, +0.000
   shift, typ, hold, "u_normalizer.chain_quotient[48]$_DFF_P_/D", 0.154, 0.154, +0.000
   shift, typ, hold, "u_normalizer.chain_quotient[42]$_DFF_P_/SCD", 0.154, 0.154, +0.000
   shift, typ, hold, "u_normalizer.chain_tag[25]$_DFF_P_/D", 0.154, 0.154, +0.000
   shift, typ, hold, "u_normalizer.chain_quotient[55]$_DFF_P_/D", 0.154, 0.154, +0.000
   shift, fast, setup, "u_delay0.read_enable$_DFF_P_/D", 18.948, 18.948, +0.000
   shift, fast, setup, "u_delay1.read_enable$_DFF_P_/D", 18.960, 18.960, +0.000
   shift, fast, setup, "u_coef1.memory_write_data[44]$_DFF_P_/D", 18.967, 18.967, +0.000
   shift, fast, setup, "u_sine.memory_write_data[9]$_DFF_P_/D", 18.970, 18.970, +0.000
   shift, fast, setup, "u_sine.memory_write_data[12]$_DFF_P_/D", 18.971, 18.971, +0.000
   shift, fast, setup, "u_coef1.memory_write_data[35]$_DFF_P_/D", 18.975, 18.975, +0.000
   shift, fast, setup, "u_delay0.memory_address[1]$_DFF_P_/D", 19.004, 19.004, +0.000
   shift, fast, setup, "u_delay1.memory_address[1]$_DFF_P_/D", 19.005, 19.005, +0.000
   shift, fast, setup, "u_coef1.memory_write_data[43]$_DFF_P_/D", 19.007, 19.007, +0.000
   shift, fast, setup, "u_delay0.memory_address[3]$_DFF_P_/D", 19.008, 19.008, +0.000
   shift, fast, setup, "u_delay1.memory_address[3]$_DFF_P_/D", 19.011, 19.011, +0.000
   shift, fast, setup, "u_delay1.memory_address[7]$_DFF_P_/D", 19.013, 19.013, +0.000
   shift, fast, setup, "u_delay0.memory_enable$_DFF_P_/D", 19.016, 19.016, +0.000
   shift, fast, setup, "u_delay1.memory_enable$_DFF_P_/D", 19.017, 19.017, +0.000
   shift, fast, setup, "u_delay0.memory_address[2]$_DFF_P_/D", 19.022, 19.022, +0.000
   shift, fast, setup, "u_coef1.read_enable$_DFF_P_/D", 19.023, 19.023, +0.000
   shift, fast, setup, "u_delay1.memory_address[2]$_DFF_P_/D", 19.024, 19.024, +0.000
   shift, fast, setup, "u_coef0.read_enable$_DFF_P_/D", 19.024, 19.024, +0.000
   shift, fast, setup, "u_delay0.memory_address[5]$_DFF_P_/D", 19.025, 19.025, +0.000
   shift, fast, setup, "u_sine.memory_write_data[14]$_DFF_P_/D", 19.028, 19.028, +0.000
   shift, fast, hold, "u_coef1.memory_write_data[11]$_DFF_P_/SCD", 0.062, 0.062, +0.000
   shift, fast, hold, "u_spot_queue.g_entry[7].entry[19]$_DFF_P_/SCD", 0.067, 0.067, +0.000
   shift, fast, hold, "u_spot_queue.g_entry[7].entry[20]$_DFF_P_/SCD", 0.067, 0.067, +0.000
   shift, fast, hold, "u_normalizer.chain_quotient[21]$_DFF_P_/SCD", 0.069, 0.069, +0.000
   shift, fast, hold, "u_coef0.memory_write_data[19]$_DFF_P_/SCD", 0.070, 0.070, +0.000
   shift, fast, hold, "u_result_buffer.lost$_DFFE_PN0P_/SCD", 0.071, 0.071, +0.000
   shift, fast, hold, "u_coef1.memory_write_data[0]$_DFF_P_/SCD", 0.072, 0.072, +0.000
   shift, fast, hold, "u_spot_queue.g_entry[8].entry[26]$_DFF_P_/SCD", 0.074, 0.074, +0.000
   shift, fast, hold, "u_demodulator.g_word[5].word_b[10]$_DFF_P_/SCD", 0.075, 0.075, +0.000
   shift, fast, hold, "u_spot_queue.g_entry[8].entry[27]$_DFF_P_/SCD", 0.076, 0.076, +0.000
   shift, fast, hold, "u_demodulator.g_word[5].word_b[1]$_DFF_P_/SCD", 0.076, 0.076, +0.000
   shift, fast, hold, "u_demodulator.g_word[1].word_a[6]$_DFF_P_/SCD", 0.077, 0.077, +0.000
   shift, fast, hold, "u_demodulator.g_word[7].word_a[10]$_DFF_P_/SCD", 0.079, 0.079, +0.000
   shift, fast, hold, "u_spot_queue.g_entry[1].entry[12]$_DFF_P_/SCD", 0.080, 0.080, +0.000
   shift, fast, hold, "u_normalizer.scaled_magnitude[2]$_DFF_P_/SCD", 0.080, 0.080, +0.000
   shift, fast, hold, "u_spot_queue.g_entry[3].entry[24]$_DFF_P_/SCD", 0.081, 0.081, +0.000
   shift, fast, hold, "u_normalizer.scaled_magnitude[7]$_DFF_P_/SCD", 0.084, 0.084, +0.000
   shift, fast, hold, "u_position.u_gate_z.enable$_DFF_PN0_/SCD", 0.085, 0.085, +0.000
   shift, fast, hold, "u_spot_queue.g_entry[3].entry[0]$_DFF_P_/SCD", 0.085, 0.085, +0.000
   shift, fast, hold, "result_memory_address[5]$_DFF_P_/SCD", 0.085, 0.085, +0.000
