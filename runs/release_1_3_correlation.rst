.. Written by flow/checks/correlation.py from the flow's and sign-off's timing of one final database.

Release 1.3 timing correlation
==============================

The flow's timing stage with the cell Liberty that sign-off reads (build/flow/timing/platform) against sign-off's timing of the same final database, in ns. The check fails on a difference over 20 ps.

Worst slacks
------------

.. csv-table::
   :header: mode, corner, figure, flow, sign-off, difference

   func, slow, worst setup side, 0.000, 0.000, +0.000
   func, slow, worst register setup, 0.493, 0.493, +0.000
   func, slow, worst hold side, 0.184, 0.184, +0.000
   func, slow, worst register hold, 0.184, 0.184, +0.000
   func, typ, worst setup side, 0.000, 0.000, +0.000
   func, typ, worst register setup, 1.653, 1.653, +0.000
   func, typ, worst hold side, 0.111, 0.111, +0.000
   func, typ, worst register hold, 0.111, 0.111, +0.000
   func, fast, worst setup side, 0.000, 0.000, +0.000
   func, fast, worst register setup, 2.297, 2.297, +0.000
   func, fast, worst hold side, 0.062, 0.062, +0.000
   func, fast, worst register hold, 0.062, 0.062, +0.000
   shift, slow, worst setup side, 8.444, 8.444, +0.000
   shift, slow, worst register setup, 17.220, 17.220, +0.000
   shift, slow, worst hold side, 0.184, 0.184, +0.000
   shift, slow, worst register hold, 0.184, 0.184, +0.000
   shift, typ, worst setup side, 9.012, 9.012, +0.000
   shift, typ, worst register setup, 18.321, 18.321, +0.000
   shift, typ, worst hold side, 0.111, 0.111, +0.000
   shift, typ, worst register hold, 0.111, 0.111, +0.000
   shift, fast, worst setup side, 9.331, 9.331, +0.000
   shift, fast, worst register setup, 18.936, 18.936, +0.000
   shift, fast, worst hold side, 0.062, 0.062, +0.000
   shift, fast, worst register hold, 0.062, 0.062, +0.000

The 20 worst endpoints of each mode and corner
----------------------------------------------

.. csv-table::
   :header: mode, corner, check, endpoint, flow, sign-off, difference

   func, slow, setup, "u_result_buffer.read_pointer[8]$_DFFE_PN0P_/D", 0.493, 0.493, +0.000
   func, slow, setup, "u_demodulator.g_word[0].word_a[19]$_DFF_P_/D", 0.573, 0.573, +0.000
   func, slow, setup, "result_memory_read_data[3]$_DFF_P_/D", 0.589, 0.589, +0.000
   func, slow, setup, "result_memory_read_data[1]$_DFF_P_/D", 0.600, 0.600, +0.000
   func, slow, setup, "u_demodulator.g_word[8].word_a[19]$_DFF_P_/D", 0.602, 0.602, +0.000
   func, slow, setup, "u_demodulator.g_word[0].word_a[21]$_DFF_P_/D", 0.604, 0.604, +0.000
   func, slow, setup, "u_result_buffer.read_pointer[7]$_DFFE_PN0P_/D", 0.610, 0.610, +0.000
   func, slow, setup, "u_demodulator.g_word[4].word_a[21]$_DFF_P_/D", 0.618, 0.618, +0.000
   func, slow, setup, "u_demodulator.g_word[2].word_b[18]$_DFF_P_/D", 0.618, 0.618, +0.000
   func, slow, setup, "result_memory_read_data[0]$_DFF_P_/D", 0.621, 0.621, +0.000
   func, slow, setup, "u_demodulator.g_word[5].word_a[21]$_DFF_P_/D", 0.622, 0.622, +0.000
   func, slow, setup, "u_demodulator.g_word[4].word_a[25]$_DFF_P_/D", 0.626, 0.626, +0.000
   func, slow, setup, "u_demodulator.g_word[6].word_a[21]$_DFF_P_/D", 0.629, 0.629, +0.000
   func, slow, setup, "result_memory_read_data[7]$_DFF_P_/D", 0.633, 0.633, +0.000
   func, slow, setup, "result_memory_read_data[8]$_DFF_P_/D", 0.633, 0.633, +0.000
   func, slow, setup, "u_demodulator.g_word[11].word_a[19]$_DFF_P_/D", 0.639, 0.639, +0.000
   func, slow, setup, "u_demodulator.g_word[0].word_a[25]$_DFF_P_/D", 0.641, 0.641, +0.000
   func, slow, setup, "result_memory_read_data[6]$_DFF_P_/D", 0.644, 0.644, +0.000
   func, slow, setup, "u_demodulator.g_word[5].word_a[25]$_DFF_P_/D", 0.644, 0.644, +0.000
   func, slow, setup, "sum_a[21]$_DFF_P_/D", 0.646, 0.646, +0.000
   func, slow, hold, "u_normalizer.chain_quotient[21]$_DFF_P_/SCD", 0.184, 0.184, +0.000
   func, slow, hold, "u_normalizer.chain_quotient[23]$_DFF_P_/SCD", 0.193, 0.193, +0.000
   func, slow, hold, "u_normalizer.scaled_magnitude[2]$_DFF_P_/SCD", 0.224, 0.224, +0.000
   func, slow, hold, "u_normalizer.scaled_magnitude[7]$_DFF_P_/SCD", 0.229, 0.229, +0.000
   func, slow, hold, "u_result_buffer.lost$_DFFE_PN0P_/SCD", 0.234, 0.234, +0.000
   func, slow, hold, "u_spot_queue.g_entry[7].entry[19]$_DFF_P_/SCD", 0.236, 0.236, +0.000
   func, slow, hold, "u_spot_queue.g_entry[7].entry[20]$_DFF_P_/SCD", 0.236, 0.236, +0.000
   func, slow, hold, "u_normalizer.chain_quotient[42]$_DFF_P_/SCD", 0.238, 0.238, +0.000
   func, slow, hold, "u_normalizer.chain_divisor[2]$_DFF_P_/SCD", 0.244, 0.244, +0.000
   func, slow, hold, "u_normalizer.chain_quotient[22]$_DFF_P_/SCD", 0.248, 0.248, +0.000
   func, slow, hold, "u_normalizer.chain_tag[29]$_DFF_P_/D", 0.254, 0.254, +0.000
   func, slow, hold, "u_normalizer.chain_tag[28]$_DFF_P_/D", 0.255, 0.255, +0.000
   func, slow, hold, "u_normalizer.chain_quotient[49]$_DFF_P_/D", 0.256, 0.256, +0.000
   func, slow, hold, "u_spot_queue.g_entry[8].entry[26]$_DFF_P_/SCD", 0.257, 0.257, +0.000
   func, slow, hold, "u_result_buffer.read_pointer[0]$_DFFE_PN0P_/SCD", 0.258, 0.258, +0.000
   func, slow, hold, "u_spot_queue.g_entry[8].entry[27]$_DFF_P_/SCD", 0.258, 0.258, +0.000
   func, slow, hold, "u_normalizer.chain_tag[21]$_DFF_P_/D", 0.259, 0.259, +0.000
   func, slow, hold, "u_normalizer.chain_quotient[48]$_DFF_P_/D", 0.261, 0.261, +0.000
   func, slow, hold, "u_normalizer.chain_divisor[26]$_DFF_P_/SCD", 0.262, 0.262, +0.000
   func, slow, hold, "u_normalizer.chain_quotient[55]$_DFF_P_/D", 0.263, 0.263, +0.000
   func, typ, setup, "u_result_buffer.read_pointer[8]$_DFFE_PN0P_/D", 1.653, 1.653, +0.000
   func, typ, setup, "delay_write_data[3]$_DFF_P_/D", 1.733, 1.733, +0.000
   func, typ, setup, "u_result_buffer.read_pointer[7]$_DFFE_PN0P_/D", 1.738, 1.738, +0.000
   func, typ, setup, "u_result_buffer.read_pointer[6]$_DFFE_PN0P_/D", 1.816, 1.816, +0.000
   func, typ, setup, "delay_write_data[85]$_DFF_P_/D", 1.820, 1.820, +0.000
   func, typ, setup, "delay_write_data[76]$_DFF_P_/D", 1.880, 1.880, +0.000
   func, typ, setup, "delay_write_data[35]$_DFF_P_/D", 1.908, 1.908, +0.000
   func, typ, setup, "delay_write_data[74]$_DFF_P_/D", 1.930, 1.930, +0.000
   func, typ, setup, "delay_write_data[82]$_DFF_P_/D", 1.931, 1.931, +0.000
   func, typ, setup, "delay_write_data[91]$_DFF_P_/D", 1.932, 1.932, +0.000
   func, typ, setup, "u_result_buffer.read_pointer[5]$_DFFE_PN0P_/D", 1.940, 1.940, +0.000
   func, typ, setup, "delay_write_data[80]$_DFF_P_/D", 1.953, 1.953, +0.000
   func, typ, setup, "delay_write_data[37]$_DFF_P_/D", 1.971, 1.971, +0.000
   func, typ, setup, "delay_write_data[54]$_DFF_P_/D", 1.980, 1.980, +0.000
   func, typ, setup, "delay_write_data[55]$_DFF_P_/D", 1.981, 1.981, +0.000
   func, typ, setup, "delay_write_data[81]$_DFF_P_/D", 1.986, 1.986, +0.000
   func, typ, setup, "delay_write_data[34]$_DFF_P_/D", 2.008, 2.008, +0.000
   func, typ, setup, "delay_write_data[77]$_DFF_P_/D", 2.025, 2.025, +0.000
   func, typ, setup, "delay_write_data[75]$_DFF_P_/D", 2.040, 2.040, +0.000
   func, typ, setup, "delay_write_data[58]$_DFF_P_/D", 2.046, 2.046, +0.000
   func, typ, hold, "u_normalizer.chain_quotient[21]$_DFF_P_/SCD", 0.111, 0.111, +0.000
   func, typ, hold, "u_normalizer.chain_quotient[23]$_DFF_P_/SCD", 0.123, 0.123, +0.000
   func, typ, hold, "u_spot_queue.g_entry[7].entry[19]$_DFF_P_/SCD", 0.132, 0.132, +0.000
   func, typ, hold, "u_spot_queue.g_entry[7].entry[20]$_DFF_P_/SCD", 0.132, 0.132, +0.000
   func, typ, hold, "u_normalizer.scaled_magnitude[2]$_DFF_P_/SCD", 0.137, 0.137, +0.000
   func, typ, hold, "u_result_buffer.lost$_DFFE_PN0P_/SCD", 0.140, 0.140, +0.000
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
   func, fast, setup, "u_result_buffer.read_pointer[8]$_DFFE_PN0P_/D", 2.298, 2.298, +0.000
   func, fast, setup, "delay_write_data[85]$_DFF_P_/D", 2.343, 2.343, +0.000
   func, fast, setup, "u_result_buffer.read_pointer[7]$_DFFE_PN0P_/D", 2.358, 2.358, +0.000
   func, fast, setup, "delay_write_data[76]$_DFF_P_/D", 2.380, 2.380, +0.000
   func, fast, setup, "delay_write_data[35]$_DFF_P_/D", 2.397, 2.397, +0.000
   func, fast, setup, "delay_write_data[74]$_DFF_P_/D", 2.401, 2.401, +0.000
   func, fast, setup, "u_result_buffer.read_pointer[6]$_DFFE_PN0P_/D", 2.403, 2.403, +0.000
   func, fast, setup, "delay_write_data[91]$_DFF_P_/D", 2.407, 2.407, +0.000
   func, fast, setup, "delay_write_data[82]$_DFF_P_/D", 2.410, 2.410, +0.000
   func, fast, setup, "delay_write_data[80]$_DFF_P_/D", 2.418, 2.418, +0.000
   func, fast, setup, "delay_write_data[37]$_DFF_P_/D", 2.431, 2.431, +0.000
   func, fast, setup, "delay_write_data[55]$_DFF_P_/D", 2.433, 2.433, +0.000
   func, fast, setup, "delay_write_data[54]$_DFF_P_/D", 2.436, 2.436, +0.000
   func, fast, setup, "delay_write_data[81]$_DFF_P_/D", 2.439, 2.439, +0.000
   func, fast, setup, "delay_write_data[34]$_DFF_P_/D", 2.442, 2.442, +0.000
   func, fast, setup, "delay_write_data[77]$_DFF_P_/D", 2.454, 2.454, +0.000
   func, fast, setup, "delay_write_data[58]$_DFF_P_/D", 2.466, 2.466, +0.000
   func, fast, setup, "delay_write_data[75]$_DFF_P_/D", 2.468, 2.468, +0.000
   func, fast, setup, "delay_write_data[32]$_DFF_P_/D", 2.475, 2.475, +0.000
   func, fast, hold, "u_coef1.memory_write_data[11]$_DFF_P_/SCD", 0.062, 0.062, +0.000
   func, fast, hold, "u_spot_queue.g_entry[7].entry[19]$_DFF_P_/SCD", 0.067, 0.067, +0.000
   func, fast, hold, "u_spot_queue.g_entry[7].entry[20]$_DFF_P_/SCD", 0.067, 0.067, +0.000
   func, fast, hold, "u_normalizer.chain_quotient[21]$_DFF_P_/SCD", 0.069, 0.069, +0.000
   func, fast, hold, "u_coef0.memory_write_data[19]$_DFF_P_/SCD", 0.071, 0.071, +0.000
   func, fast, hold, "u_coef1.memory_write_data[0]$_DFF_P_/SCD", 0.072, 0.072, +0.000
   func, fast, hold, "u_result_buffer.lost$_DFFE_PN0P_/SCD", 0.073, 0.073, +0.000
   func, fast, hold, "u_spot_queue.g_entry[8].entry[26]$_DFF_P_/SCD", 0.074, 0.074, +0.000
   func, fast, hold, "u_demodulator.g_word[5].word_b[10]$_DFF_P_/SCD", 0.075, 0.075, +0.000
   func, fast, hold, "u_demodulator.g_word[5].word_b[1]$_DFF_P_/SCD", 0.076, 0.076, +0.000
   func, fast, hold, "u_spot_queue.g_entry[8].entry[27]$_DFF_P_/SCD", 0.076, 0.076, +0.000
   func, fast, hold, "u_demodulator.g_word[1].word_a[6]$_DFF_P_/SCD", 0.077, 0.077, +0.000
   func, fast, hold, "u_demodulator.g_word[7].word_a[10]$_DFF_P_/SCD", 0.079, 0.079, +0.000
   func, fast, hold, "u_spot_queue.g_entry[1].entry[12]$_DFF_P_/SCD", 0.080, 0.080, +0.000
   func, fast, hold, "u_normalizer.scaled_magnitude[2]$_DFF_P_/SCD", 0.080, 0.080, +0.000
   func, fast, hold, "u_spot_queue.g_entry[3].entry[24]$_DFF_P_/SCD", 0.081, 0.081, +0.000
   func, fast, hold, "u_normalizer.scaled_magnitude[7]$_DFF_P_/SCD", 0.084, 0.084, +0.000
   func, fast, hold, "u_spot_queue.g_entry[3].entry[0]$_DFF_P_/SCD", 0.085, 0.085, +0.000
   func, fast, hold, "u_normalizer.chain_quotient[49]$_DFF_P_/D", 0.086, 0.086, +0.000
   func, fast, hold, "u_demodulator.g_word[7].word_a[22]$_DFF_P_/SCD", 0.086, 0.086, +0.000
   shift, slow, setup, "u_sine.memory_write_data[12]$_DFF_P_/D", 17.220, 17.220, +0.000
   shift, slow, setup, "u_coef1.memory_write_data[44]$_DFF_P_/D", 17.239, 17.239, +0.000
   shift, slow, setup, "u_delay0.read_enable$_DFF_P_/D", 17.484, 17.484, +0.000
   shift, slow, setup, "u_delay1.read_enable$_DFF_P_/D", 17.520, 17.520, +0.000
   shift, slow, setup, "u_sine.memory_write_data[9]$_DFF_P_/D", 17.531, 17.531, +0.000
   shift, slow, setup, "u_coef1.memory_write_data[43]$_DFF_P_/D", 17.556, 17.556, +0.000
   shift, slow, setup, "u_delay1.memory_address[7]$_DFF_P_/D", 17.618, 17.618, +0.000
   shift, slow, setup, "u_sine.memory_write_data[14]$_DFF_P_/D", 17.622, 17.622, +0.000
   shift, slow, setup, "u_coef1.read_enable$_DFF_P_/D", 17.647, 17.647, +0.000
   shift, slow, setup, "u_coef0.read_enable$_DFF_P_/D", 17.651, 17.651, +0.000
   shift, slow, setup, "u_delay0.memory_enable$_DFF_P_/D", 17.661, 17.661, +0.000
   shift, slow, setup, "u_delay1.memory_enable$_DFF_P_/D", 17.663, 17.663, +0.000
   shift, slow, setup, "u_delay0.memory_address[1]$_DFF_P_/D", 17.670, 17.670, +0.000
   shift, slow, setup, "u_delay1.memory_address[1]$_DFF_P_/D", 17.672, 17.672, +0.000
   shift, slow, setup, "u_delay0.memory_address[7]$_DFF_P_/D", 17.685, 17.685, +0.000
   shift, slow, setup, "u_delay0.memory_address[3]$_DFF_P_/D", 17.689, 17.689, +0.000
   shift, slow, setup, "u_coef1.write_enable$_DFF_P_/D", 17.693, 17.693, +0.000
   shift, slow, setup, "u_delay1.memory_address[3]$_DFF_P_/D", 17.693, 17.693, +0.000
   shift, slow, setup, "u_coef0.write_enable$_DFF_P_/D", 17.697, 17.697, +0.000
   shift, slow, setup, "u_sine.memory_write_data[15]$_DFF_P_/D", 17.702, 17.702, +0.000
   shift, slow, hold, "u_normalizer.chain_quotient[21]$_DFF_P_/SCD", 0.184, 0.184, +0.000
   shift, slow, hold, "u_normalizer.chain_quotient[23]$_DFF_P_/SCD", 0.193, 0.193, +0.000
   shift, slow, hold, "u_normalizer.scaled_magnitude[2]$_DFF_P_/SCD", 0.224, 0.224, +0.000
   shift, slow, hold, "u_normalizer.scaled_magnitude[7]$_DFF_P_/SCD", 0.229, 0.229, +0.000
   shift, slow, hold, "u_result_buffer.lost$_DFFE_PN0P_/SCD", 0.234, 0.234, +0.000
   shift, slow, hold, "u_spot_queue.g_entry[7].entry[19]$_DFF_P_/SCD", 0.236, 0.236, +0.000
   shift, slow, hold, "u_spot_queue.g_entry[7].entry[20]$_DFF_P_/SCD", 0.236, 0.236, +0.000
   shift, slow, hold, "u_normalizer.chain_quotient[42]$_DFF_P_/SCD", 0.238, 0.238, +0.000
   shift, slow, hold, "u_normalizer.chain_divisor[2]$_DFF_P_/SCD", 0.244, 0.244, +0.000
   shift, slow, hold, "u_normalizer.chain_quotient[22]$_DFF_P_/SCD", 0.248, 0.248, +0.000
   shift, slow, hold, "u_normalizer.chain_tag[29]$_DFF_P_/D", 0.254, 0.254, +0.000
   shift, slow, hold, "u_normalizer.chain_tag[28]$_DFF_P_/D", 0.255, 0.255, +0.000
   shift, slow, hold, "u_normalizer.chain_quotient[49]$_DFF_P_/D", 0.256, 0.256, +0.000
   shift, slow, hold, "u_spot_queue.g_entry[8].entry[26]$_DFF_P_/SCD", 0.257, 0.257, +0.000
   shift, slow, hold, "u_result_buffer.read_pointer[0]$_DFFE_PN0P_/SCD", 0.258, 0.258, +0.000
   shift, slow, hold, "u_spot_queue.g_entry[8].entry[27]$_DFF_P_/SCD", 0.258, 0.258, +0.000
   shift, slow, hold, "u_normalizer.chain_tag[21]$_DFF_P_/D", 0.259, 0.259, +0.000
   shift, slow, hold, "u_normalizer.chain_quotient[48]$_DFF_P_/D", 0.261, 0.261, +0.000
   shift, slow, hold, "u_normalizer.chain_divisor[26]$_DFF_P_/SCD", 0.262, 0.262, +0.000
   shift, slow, hold, "u_normalizer.chain_quotient[55]$_DFF_P_/D", 0.263, 0.263, +0.000
   shift, typ, setup, "u_sine.memory_write_data[12]$_DFF_P_/D", 18.321, 18.321, +0.000
   shift, typ, setup, "u_coef1.memory_write_data[44]$_DFF_P_/D", 18.330, 18.330, +0.000
   shift, typ, setup, "u_delay0.read_enable$_DFF_P_/D", 18.433, 18.433, +0.000
   shift, typ, setup, "u_delay1.read_enable$_DFF_P_/D", 18.454, 18.454, +0.000
   shift, typ, setup, "u_coef1.memory_write_data[43]$_DFF_P_/D", 18.500, 18.500, +0.000
   shift, typ, setup, "u_sine.memory_write_data[9]$_DFF_P_/D", 18.501, 18.501, +0.000
   shift, typ, setup, "u_delay1.memory_address[7]$_DFF_P_/D", 18.513, 18.513, +0.000
   shift, typ, setup, "u_coef1.read_enable$_DFF_P_/D", 18.533, 18.533, +0.000
   shift, typ, setup, "u_coef0.read_enable$_DFF_P_/D", 18.535, 18.535, +0.000
   shift, typ, setup, "u_delay0.memory_address[1]$_DFF_P_/D", 18.536, 18.536, +0.000
   shift, typ, setup, "u_delay1.memory_address[1]$_DFF_P_/D", 18.538, 18.538, +0.000
   shift, typ, setup, "u_sine.memory_write_data[14]$_DFF_P_/D", 18.538, 18.538, +0.000
   shift, typ, setup, "u_delay0.memory_enable$_DFF_P_/D", 18.540, 18.540, +0.000
   shift, typ, setup, "u_delay1.memory_enable$_DFF_P_/D", 18.542, 18.542, +0.000
   shift, typ, setup, "u_delay0.memory_address[3]$_DFF_P_/D", 18.545, 18.545, +0.000
   shift, typ, setup, "u_delay1.memory_address[3]$_DFF_P_/D", 18.548, 18.548, +0.000
   shift, typ, setup, "u_delay0.memory_address[7]$_DFF_P_/D", 18.551, 18.551, +0.000
   shift, typ, setup, "u_coef1.memory_write_data[35]$_DFF_P_/D", 18.561, 18.561, +0.000
   shift, typ, setup, "u_delay0.memory_address[2]$_DFF_P_/D", 18.569, 18.569, +0.000
   shift, typ, setup, "u_delay1.memory_address[2]$_DFF_P_/D", 18.572, 18.572, +0.000
   shift, typ, hold, "u_normalizer.chain_quotient[21]$_DFF_P_/SCD", 0.111, 0.111, +0.000
   shift, typ, hold, "u_normalizer.chain_quotient[23]$_DFF_P_/SCD", 0.123, 0.123, +0.000
   shift, typ, hold, "u_spot_queue.g_entry[7].entry[19]$_DFF_P_/SCD", 0.132, 0.132, +0.000
   shift, typ, hold, "u_spot_queue.g_entry[7].entry[20]$_DFF_P_/SCD", 0.132, 0.132, +0.000
   shift, typ, hold, "u_normalizer.scaled_magnitude[2]$_DFF_P_/SCD", 0.137, 0.137, +0.000
   shift, typ, hold, "u_result_buffer.lost$_DFFE_PN0P_/SCD", 0.140, 0.140, +0.000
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
   shift, fast, setup, "u_sine.memory_write_data[12]$_DFF_P_/D", 18.936, 18.936, +0.000
   shift, fast, setup, "u_coef1.memory_write_data[44]$_DFF_P_/D", 18.936, 18.936, +0.000
   shift, fast, setup, "u_delay0.read_enable$_DFF_P_/D", 18.948, 18.948, +0.000
   shift, fast, setup, "u_delay1.read_enable$_DFF_P_/D", 18.960, 18.960, +0.000
   shift, fast, setup, "u_delay0.memory_address[1]$_DFF_P_/D", 19.004, 19.004, +0.000
   shift, fast, setup, "u_delay1.memory_address[1]$_DFF_P_/D", 19.005, 19.005, +0.000
   shift, fast, setup, "u_delay0.memory_address[3]$_DFF_P_/D", 19.008, 19.008, +0.000
   shift, fast, setup, "u_delay1.memory_address[3]$_DFF_P_/D", 19.010, 19.010, +0.000
   shift, fast, setup, "u_delay1.memory_address[7]$_DFF_P_/D", 19.013, 19.013, +0.000
   shift, fast, setup, "u_delay0.memory_enable$_DFF_P_/D", 19.016, 19.016, +0.000
   shift, fast, setup, "u_delay1.memory_enable$_DFF_P_/D", 19.017, 19.017, +0.000
   shift, fast, setup, "u_coef1.memory_write_data[43]$_DFF_P_/D", 19.018, 19.018, +0.000
   shift, fast, setup, "u_delay0.memory_address[2]$_DFF_P_/D", 19.021, 19.021, +0.000
   shift, fast, setup, "u_coef1.read_enable$_DFF_P_/D", 19.024, 19.024, +0.000
   shift, fast, setup, "u_delay1.memory_address[2]$_DFF_P_/D", 19.024, 19.024, +0.000
   shift, fast, setup, "u_coef0.read_enable$_DFF_P_/D", 19.024, 19.024, +0.000
   shift, fast, setup, "u_delay0.memory_address[5]$_DFF_P_/D", 19.025, 19.025, +0.000
   shift, fast, setup, "u_sine.memory_write_data[9]$_DFF_P_/D", 19.026, 19.026, +0.000
   shift, fast, setup, "u_coef1.memory_write_data[35]$_DFF_P_/D", 19.032, 19.032, +0.000
   shift, fast, setup, "u_delay0.memory_address[7]$_DFF_P_/D", 19.037, 19.037, +0.000
   shift, fast, hold, "u_coef1.memory_write_data[11]$_DFF_P_/SCD", 0.062, 0.062, +0.000
   shift, fast, hold, "u_spot_queue.g_entry[7].entry[19]$_DFF_P_/SCD", 0.067, 0.067, +0.000
   shift, fast, hold, "u_spot_queue.g_entry[7].entry[20]$_DFF_P_/SCD", 0.067, 0.067, +0.000
   shift, fast, hold, "u_normalizer.chain_quotient[21]$_DFF_P_/SCD", 0.069, 0.069, +0.000
   shift, fast, hold, "u_coef0.memory_write_data[19]$_DFF_P_/SCD", 0.071, 0.071, +0.000
   shift, fast, hold, "u_coef1.memory_write_data[0]$_DFF_P_/SCD", 0.072, 0.072, +0.000
   shift, fast, hold, "u_result_buffer.lost$_DFFE_PN0P_/SCD", 0.073, 0.073, +0.000
   shift, fast, hold, "u_spot_queue.g_entry[8].entry[26]$_DFF_P_/SCD", 0.074, 0.074, +0.000
   shift, fast, hold, "u_demodulator.g_word[5].word_b[10]$_DFF_P_/SCD", 0.075, 0.075, +0.000
   shift, fast, hold, "u_demodulator.g_word[5].word_b[1]$_DFF_P_/SCD", 0.076, 0.076, +0.000
   shift, fast, hold, "u_spot_queue.g_entry[8].entry[27]$_DFF_P_/SCD", 0.076, 0.076, +0.000
   shift, fast, hold, "u_demodulator.g_word[1].word_a[6]$_DFF_P_/SCD", 0.077, 0.077, +0.000
   shift, fast, hold, "u_demodulator.g_word[7].word_a[10]$_DFF_P_/SCD", 0.079, 0.079, +0.000
   shift, fast, hold, "u_spot_queue.g_entry[1].entry[12]$_DFF_P_/SCD", 0.080, 0.080, +0.000
   shift, fast, hold, "u_normalizer.scaled_magnitude[2]$_DFF_P_/SCD", 0.080, 0.080, +0.000
   shift, fast, hold, "u_spot_queue.g_entry[3].entry[24]$_DFF_P_/SCD", 0.081, 0.081, +0.000
   shift, fast, hold, "u_normalizer.scaled_magnitude[7]$_DFF_P_/SCD", 0.084, 0.084, +0.000
   shift, fast, hold, "u_spot_queue.g_entry[3].entry[0]$_DFF_P_/SCD", 0.085, 0.085, +0.000
   shift, fast, hold, "u_normalizer.chain_quotient[49]$_DFF_P_/D", 0.086, 0.086, +0.000
   shift, fast, hold, "u_demodulator.g_word[7].word_a[22]$_DFF_P_/SCD", 0.086, 0.086, +0.000
