.. Written by flow/checks/correlation.py from the flow's and sign-off's timing of one final database.

Release 1.2 timing correlation
==============================

The flow's timing stage with the cell Liberty that sign-off reads (build/flow/timing/platform) against sign-off's timing of the same final database, in ns. The check fails on a difference over 20 ps.

Worst slacks
------------

.. csv-table::
   :header: mode, corner, figure, flow, sign-off, difference

   func, slow, worst setup side, 0.000, 0.000, +0.000
   func, slow, worst register setup, 0.157, 0.157, +0.000
   func, slow, worst hold side, 0.180, 0.180, +0.000
   func, slow, worst register hold, 0.180, 0.180, +0.000
   func, typ, worst setup side, 0.000, 0.000, +0.000
   func, typ, worst register setup, 1.598, 1.598, +0.000
   func, typ, worst hold side, 0.111, 0.111, +0.000
   func, typ, worst register hold, 0.111, 0.111, +0.000
   func, fast, worst setup side, 0.000, 0.000, +0.000
   func, fast, worst register setup, 2.282, 2.282, +0.000
   func, fast, worst hold side, 0.065, 0.065, +0.000
   func, fast, worst register hold, 0.065, 0.065, +0.000
   shift, slow, worst setup side, 7.970, 7.970, +0.000
   shift, slow, worst register setup, 16.874, 16.874, +0.000
   shift, slow, worst hold side, 0.180, 0.180, +0.000
   shift, slow, worst register hold, 0.180, 0.180, +0.000
   shift, typ, worst setup side, 8.730, 8.730, +0.000
   shift, typ, worst register setup, 18.067, 18.067, +0.000
   shift, typ, worst hold side, 0.111, 0.111, +0.000
   shift, typ, worst register hold, 0.111, 0.111, +0.000
   shift, fast, worst setup side, 9.158, 9.158, +0.000
   shift, fast, worst register setup, 18.733, 18.733, +0.000
   shift, fast, worst hold side, 0.065, 0.065, +0.000
   shift, fast, worst register hold, 0.065, 0.065, +0.000

The 20 worst endpoints of each mode and corner
----------------------------------------------

.. csv-table::
   :header: mode, corner, check, endpoint, flow, sign-off, difference

   func, slow, setup, "u_delay0.write_enable$_DFF_P_/D", 0.157, 0.157, +0.000
   func, slow, setup, "u_delay1.write_enable$_DFF_P_/D", 0.160, 0.160, +0.000
   func, slow, setup, "u_coef1.read_enable$_DFF_P_/D", 0.438, 0.438, +0.000
   func, slow, setup, "u_result_buffer.read_pointer[8]$_DFFE_PN0P_/D", 0.503, 0.503, +0.000
   func, slow, setup, "u_sine.write_enable$_SDFF_PN0_/D", 0.508, 0.508, +0.000
   func, slow, setup, "u_coef0.read_enable$_DFF_P_/D", 0.530, 0.530, +0.000
   func, slow, setup, "u_calibrator.product_sum[20]$_DFF_P_/D", 0.549, 0.549, +0.000
   func, slow, setup, "u_calibrator.product_sum[16]$_DFF_P_/D", 0.563, 0.563, +0.000
   func, slow, setup, "res_data[90]$_DFFE_PN0P_/D", 0.570, 0.570, +0.000
   func, slow, setup, "u_result_buffer.read_pointer[7]$_DFFE_PN0P_/D", 0.576, 0.576, +0.000
   func, slow, setup, "u_calibrator.product_carry[21]$_DFF_P_/D", 0.577, 0.577, +0.000
   func, slow, setup, "u_calibrator.product_carry[27]$_DFF_P_/D", 0.585, 0.585, +0.000
   func, slow, setup, "u_calibrator.product_sum[27]$_DFF_P_/D", 0.585, 0.585, +0.000
   func, slow, setup, "u_calibrator.product_carry[31]$_DFF_P_/D", 0.586, 0.586, +0.000
   func, slow, setup, "res_data[87]$_DFFE_PN0P_/D", 0.589, 0.589, +0.000
   func, slow, setup, "u_calibrator.product_sum[31]$_DFF_P_/D", 0.598, 0.598, +0.000
   func, slow, setup, "res_data[94]$_DFFE_PN0P_/D", 0.602, 0.602, +0.000
   func, slow, setup, "u_calibrator.product_sum[26]$_DFF_P_/D", 0.614, 0.614, +0.000
   func, slow, setup, "res_data[92]$_DFFE_PN0P_/D", 0.615, 0.615, +0.000
   func, slow, setup, "res_data[91]$_DFFE_PN0P_/D", 0.618, 0.618, +0.000
   func, slow, hold, "u_normalizer.chain_quotient[20]$_DFF_P_/SCD", 0.180, 0.180, +0.000
   func, slow, hold, "u_normalizer.chain_quotient[40]$_DFF_P_/SCD", 0.221, 0.221, +0.000
   func, slow, hold, "u_normalizer.chain_quotient[23]$_DFF_P_/SCD", 0.224, 0.224, +0.000
   func, slow, hold, "u_normalizer.chain_quotient[21]$_DFF_P_/SCD", 0.227, 0.227, +0.000
   func, slow, hold, "u_calibrator.request_job[0][25]$_DFF_P_/SCD", 0.255, 0.255, +0.000
   func, slow, hold, "u_normalizer.chain_quotient[41]$_DFF_P_/SCD", 0.255, 0.255, +0.000
   func, slow, hold, "level[0]$_DFF_PN0_/SCD", 0.257, 0.257, +0.000
   func, slow, hold, "coef_data[68]$_DFFE_PP_/SCD", 0.257, 0.257, +0.000
   func, slow, hold, "phase[6]$_DFFE_PN0P_/SCD", 0.259, 0.259, +0.000
   func, slow, hold, "phase[38]$_DFFE_PN0P_/SCD", 0.259, 0.259, +0.000
   func, slow, hold, "u_registers.table_coefficient[2]$_DFFE_PP_/SCD", 0.260, 0.260, +0.000
   func, slow, hold, "coef_data[73]$_DFFE_PP_/SCD", 0.260, 0.260, +0.000
   func, slow, hold, "u_normalizer.chain_quotient[43]$_DFF_P_/SCD", 0.263, 0.263, +0.000
   func, slow, hold, "coef_data[2]$_DFFE_PP_/SCD", 0.263, 0.263, +0.000
   func, slow, hold, "u_demodulator.g_word[6].word_b[9]$_DFF_P_/SCD", 0.266, 0.266, +0.000
   func, slow, hold, "u_registers.zref[2]$_DFFE_PN0P_/SCD", 0.267, 0.267, +0.000
   func, slow, hold, "u_calibrator.request_job[2][24]$_DFF_P_/SCD", 0.268, 0.268, +0.000
   func, slow, hold, "u_registers.zref[12]$_DFFE_PN0P_/SCD", 0.268, 0.268, +0.000
   func, slow, hold, "u_calibrator.request_job[2][1]$_DFF_P_/SCD", 0.269, 0.269, +0.000
   func, slow, hold, "phase[77]$_DFFE_PN0P_/SCD", 0.269, 0.269, +0.000
   func, typ, setup, "u_delay0.write_enable$_DFF_P_/D", 1.598, 1.598, +0.000
   func, typ, setup, "u_delay1.write_enable$_DFF_P_/D", 1.602, 1.602, +0.000
   func, typ, setup, "delay_write_data[33]$_DFF_P_/D", 1.684, 1.684, +0.000
   func, typ, setup, "u_result_buffer.read_pointer[8]$_DFFE_PN0P_/D", 1.685, 1.685, +0.000
   func, typ, setup, "res_data[90]$_DFFE_PN0P_/D", 1.721, 1.721, +0.000
   func, typ, setup, "u_result_buffer.read_pointer[7]$_DFFE_PN0P_/D", 1.727, 1.727, +0.000
   func, typ, setup, "u_sine.write_enable$_SDFF_PN0_/D", 1.729, 1.729, +0.000
   func, typ, setup, "res_data[87]$_DFFE_PN0P_/D", 1.731, 1.731, +0.000
   func, typ, setup, "res_data[94]$_DFFE_PN0P_/D", 1.739, 1.739, +0.000
   func, typ, setup, "u_coef1.read_enable$_DFF_P_/D", 1.739, 1.739, +0.000
   func, typ, setup, "res_data[92]$_DFFE_PN0P_/D", 1.750, 1.750, +0.000
   func, typ, setup, "res_data[91]$_DFFE_PN0P_/D", 1.751, 1.751, +0.000
   func, typ, setup, "res_data[93]$_DFFE_PN0P_/D", 1.753, 1.753, +0.000
   func, typ, setup, "res_data[89]$_DFFE_PN0P_/D", 1.755, 1.755, +0.000
   func, typ, setup, "res_data[88]$_DFFE_PN0P_/D", 1.767, 1.767, +0.000
   func, typ, setup, "res_data[15]$_DFFE_PN0P_/D", 1.794, 1.794, +0.000
   func, typ, setup, "res_data[11]$_DFFE_PN0P_/D", 1.803, 1.803, +0.000
   func, typ, setup, "res_data[6]$_DFFE_PN0P_/D", 1.804, 1.804, +0.000
   func, typ, setup, "res_data[12]$_DFFE_PN0P_/D", 1.805, 1.805, +0.000
   func, typ, setup, "u_delay0.memory_address[2]$_DFF_P_/D", 1.817, 1.817, +0.000
   func, typ, hold, "u_normalizer.chain_quotient[20]$_DFF_P_/SCD", 0.111, 0.111, +0.000
   func, typ, hold, "u_normalizer.chain_quotient[40]$_DFF_P_/SCD", 0.137, 0.137, +0.000
   func, typ, hold, "u_normalizer.chain_quotient[23]$_DFF_P_/SCD", 0.141, 0.141, +0.000
   func, typ, hold, "u_demodulator.g_word[6].word_b[9]$_DFF_P_/SCD", 0.141, 0.141, +0.000
   func, typ, hold, "u_normalizer.chain_quotient[21]$_DFF_P_/SCD", 0.143, 0.143, +0.000
   func, typ, hold, "u_demodulator.g_word[6].word_b[14]$_DFF_P_/SCD", 0.148, 0.148, +0.000
   func, typ, hold, "u_demodulator.g_word[2].word_b[30]$_DFF_P_/SCD", 0.156, 0.156, +0.000
   func, typ, hold, "u_demodulator.g_word[6].word_b[13]$_DFF_P_/SCD", 0.156, 0.156, +0.000
   func, typ, hold, "u_demodulator.g_word[9].word_b[5]$_DFF_P_/SCD", 0.158, 0.158, +0.000
   func, typ, hold, "u_demodulator.g_word[4].word_a[10]$_DFF_P_/SCD", 0.161, 0.161, +0.000
   func, typ, hold, "u_demodulator.g_word[7].word_b[0]$_DFF_P_/SCD", 0.162, 0.162, +0.000
   func, typ, hold, "u_normalizer.chain_quotient[41]$_DFF_P_/SCD", 0.162, 0.162, +0.000
   func, typ, hold, "u_demodulator.g_word[4].word_a[26]$_DFF_P_/SCD", 0.163, 0.163, +0.000
   func, typ, hold, "u_normalizer.chain_quotient[43]$_DFF_P_/SCD", 0.164, 0.164, +0.000
   func, typ, hold, "u_demodulator.g_word[7].word_b[10]$_DFF_P_/SCD", 0.164, 0.164, +0.000
   func, typ, hold, "coef_data[68]$_DFFE_PP_/SCD", 0.165, 0.165, +0.000
   func, typ, hold, "u_demodulator.g_word[4].word_a[34]$_DFF_P_/SCD", 0.165, 0.165, +0.000
   func, typ, hold, "coef_data[2]$_DFFE_PP_/SCD", 0.166, 0.166, +0.000
   func, typ, hold, "u_normalizer.chain_divisor[70]$_DFF_P_/SCD", 0.166, 0.166, +0.000
   func, typ, hold, "u_demodulator.g_word[9].word_b[7]$_DFF_P_/SCD", 0.166, 0.166, +0.000
   func, fast, setup, "delay_write_data[33]$_DFF_P_/D", 2.282, 2.282, +0.000
   func, fast, setup, "u_result_buffer.read_pointer[8]$_DFFE_PN0P_/D", 2.335, 2.335, +0.000
   func, fast, setup, "u_result_buffer.read_pointer[7]$_DFFE_PN0P_/D", 2.358, 2.358, +0.000
   func, fast, setup, "delay_write_data[82]$_DFF_P_/D", 2.376, 2.376, +0.000
   func, fast, setup, "u_delay0.write_enable$_DFF_P_/D", 2.377, 2.377, +0.000
   func, fast, setup, "u_delay1.write_enable$_DFF_P_/D", 2.381, 2.381, +0.000
   func, fast, setup, "delay_write_data[92]$_DFF_P_/D", 2.385, 2.385, +0.000
   func, fast, setup, "res_data[90]$_DFFE_PN0P_/D", 2.391, 2.391, +0.000
   func, fast, setup, "res_data[87]$_DFFE_PN0P_/D", 2.397, 2.397, +0.000
   func, fast, setup, "u_sine.write_enable$_SDFF_PN0_/D", 2.400, 2.400, +0.000
   func, fast, setup, "res_data[94]$_DFFE_PN0P_/D", 2.401, 2.401, +0.000
   func, fast, setup, "delay_write_data[37]$_DFF_P_/D", 2.405, 2.405, +0.000
   func, fast, setup, "delay_write_data[91]$_DFF_P_/D", 2.405, 2.405, +0.000
   func, fast, setup, "res_data[92]$_DFFE_PN0P_/D", 2.411, 2.411, +0.000
   func, fast, setup, "res_data[93]$_DFFE_PN0P_/D", 2.411, 2.411, +0.000
   func, fast, setup, "res_data[91]$_DFFE_PN0P_/D", 2.411, 2.411, +0.000
   func, fast, setup, "res_data[89]$_DFFE_PN0P_/D", 2.414, 2.414, +0.000
   func, fast, setup, "res_data[88]$_DFFE_PN0P_/D", 2.415, 2.415, +0.000
   func, fast, setup, "delay_write_data[28]$_DFF_P_/D", 2.416, 2.416, +0.000
   func, fast, setup, "u_coef1.read_enable$_DFF_P_/D", 2.421, 2.421, +0.000
   func, fast, hold, "u_demodulator.g_word[6].word_b[9]$_DFF_P_/SCD", 0.065, 0.065, +0.000
   func, fast, hold, "u_coef1.memory_write_data[29]$_DFF_P_/SCD", 0.065, 0.065, +0.000
   func, fast, hold, "coef_write_data[95]$_DFFE_PP_/SCD", 0.066, 0.066, +0.000
   func, fast, hold, "u_coef1.memory_write_data[31]$_DFF_P_/SCD", 0.069, 0.069, +0.000
   func, fast, hold, "u_coef0.memory_address[2]$_DFF_P_/SCD", 0.071, 0.071, +0.000
   func, fast, hold, "u_demodulator.g_word[6].word_b[14]$_DFF_P_/SCD", 0.071, 0.071, +0.000
   func, fast, hold, "u_coef1.memory_write_data[39]$_DFF_P_/SCD", 0.073, 0.073, +0.000
   func, fast, hold, "u_normalizer.chain_quotient[20]$_DFF_P_/SCD", 0.073, 0.073, +0.000
   func, fast, hold, "u_coef1.memory_address[4]$_DFF_P_/SCD", 0.075, 0.075, +0.000
   func, fast, hold, "u_coef0.memory_write_data[33]$_DFF_P_/SCD", 0.076, 0.076, +0.000
   func, fast, hold, "u_coef1.memory_write_data[30]$_DFF_P_/SCD", 0.077, 0.077, +0.000
   func, fast, hold, "u_coef1.memory_write_data[32]$_DFF_P_/SCD", 0.078, 0.078, +0.000
   func, fast, hold, "u_demodulator.g_word[6].word_b[13]$_DFF_P_/SCD", 0.078, 0.078, +0.000
   func, fast, hold, "u_demodulator.g_word[4].word_a[10]$_DFF_P_/SCD", 0.079, 0.079, +0.000
   func, fast, hold, "u_demodulator.g_word[9].word_b[5]$_DFF_P_/SCD", 0.081, 0.081, +0.000
   func, fast, hold, "u_demodulator.g_word[7].word_b[0]$_DFF_P_/SCD", 0.082, 0.082, +0.000
   func, fast, hold, "u_demodulator.g_word[1].word_b[2]$_DFF_P_/SCD", 0.083, 0.083, +0.000
   func, fast, hold, "u_coef0.memory_write_data[34]$_DFF_P_/SCD", 0.084, 0.084, +0.000
   func, fast, hold, "u_demodulator.g_word[4].word_a[26]$_DFF_P_/SCD", 0.084, 0.084, +0.000
   func, fast, hold, "u_normalizer.chain_quotient[40]$_DFF_P_/SCD", 0.085, 0.085, +0.000
   shift, slow, setup, "u_delay0.memory_address[2]$_DFF_P_/D", 16.874, 16.874, +0.000
   shift, slow, setup, "u_delay1.memory_address[2]$_DFF_P_/D", 16.883, 16.883, +0.000
   shift, slow, setup, "u_delay0.memory_address[7]$_DFF_P_/D", 16.936, 16.936, +0.000
   shift, slow, setup, "u_delay1.memory_address[7]$_DFF_P_/D", 16.937, 16.937, +0.000
   shift, slow, setup, "u_delay1.memory_address[3]$_DFF_P_/D", 16.938, 16.938, +0.000
   shift, slow, setup, "u_delay0.memory_address[3]$_DFF_P_/D", 16.938, 16.938, +0.000
   shift, slow, setup, "u_delay0.memory_address[1]$_DFF_P_/D", 16.977, 16.977, +0.000
   shift, slow, setup, "u_delay1.memory_address[1]$_DFF_P_/D", 16.985, 16.985, +0.000
   shift, slow, setup, "u_delay1.memory_address[4]$_DFF_P_/D", 17.020, 17.020, +0.000
   shift, slow, setup, "u_delay0.memory_address[4]$_DFF_P_/D", 17.021, 17.021, +0.000
   shift, slow, setup, "u_delay0.memory_address[5]$_DFF_P_/D", 17.074, 17.074, +0.000
   shift, slow, setup, "u_delay1.memory_address[5]$_DFF_P_/D", 17.086, 17.086, +0.000
   shift, slow, setup, "u_delay0.memory_address[6]$_DFF_P_/D", 17.114, 17.114, +0.000
   shift, slow, setup, "u_coef1.read_enable$_DFF_P_/D", 17.115, 17.115, +0.000
   shift, slow, setup, "u_delay1.memory_address[6]$_DFF_P_/D", 17.115, 17.115, +0.000
   shift, slow, setup, "u_delay0.write_enable$_DFF_P_/D", 17.127, 17.127, +0.000
   shift, slow, setup, "u_delay1.write_enable$_DFF_P_/D", 17.130, 17.130, +0.000
   shift, slow, setup, "u_coef0.read_enable$_DFF_P_/D", 17.206, 17.206, +0.000
   shift, slow, setup, "u_delay0.memory_address[0]$_DFF_P_/D", 17.230, 17.230, +0.000
   shift, slow, setup, "u_delay1.memory_address[0]$_DFF_P_/D", 17.239, 17.239, +0.000
   shift, slow, hold, "u_normalizer.chain_quotient[20]$_DFF_P_/SCD", 0.180, 0.180, +0.000
   shift, slow, hold, "u_normalizer.chain_quotient[40]$_DFF_P_/SCD", 0.221, 0.221, +0.000
   shift, slow, hold, "u_normalizer.chain_quotient[23]$_DFF_P_/SCD", 0.224, 0.224, +0.000
   shift, slow, hold, "u_normalizer.chain_quotient[21]$_DFF_P_/SCD", 0.227, 0.227, +0.000
   shift, slow, hold, "u_calibrator.request_job[0][25]$_DFF_P_/SCD", 0.255, 0.255, +0.000
   shift, slow, hold, "u_normalizer.chain_quotient[41]$_DFF_P_/SCD", 0.255, 0.255, +0.000
   shift, slow, hold, "level[0]$_DFF_PN0_/SCD", 0.257, 0.257, +0.000
   shift, slow, hold, "coef_data[68]$_DFFE_PP_/SCD", 0.257, 0.257, +0.000
   shift, slow, hold, "phase[6]$_DFFE_PN0P_/SCD", 0.259, 0.259, +0.000
   shift, slow, hold, "phase[38]$_DFFE_PN0P_/SCD", 0.259, 0.259, +0.000
   shift, slow, hold, "u_registers.table_coefficient[2]$_DFFE_PP_/SCD", 0.260, 0.260, +0.000
   shift, slow, hold, "coef_data[73]$_DFFE_PP_/SCD", 0.260, 0.260, +0.000
   shift, slow, hold, "u_normalizer.chain_quotient[43]$_DFF_P_/SCD", 0.263, 0.263, +0.000
   shift, slow, hold, "coef_data[2]$_DFFE_PP_/SCD", 0.263, 0.263, +0.000
   shift, slow, hold, "u_demodulator.g_word[6].word_b[9]$_DFF_P_/SCD", 0.266, 0.266, +0.000
   shift, slow, hold, "u_registers.zref[2]$_DFFE_PN0P_/SCD", 0.267, 0.267, +0.000
   shift, slow, hold, "u_calibrator.request_job[2][24]$_DFF_P_/SCD", 0.268, 0.268, +0.000
   shift, slow, hold, "u_registers.zref[12]$_DFFE_PN0P_/SCD", 0.268, 0.268, +0.000
   shift, slow, hold, "u_calibrator.request_job[2][1]$_DFF_P_/SCD", 0.269, 0.269, +0.000
   shift, slow, hold, "phase[77]$_DFFE_PN0P_/SCD", 0.269, 0.269, +0.000
   shift, typ, setup, "u_delay0.memory_address[2]$_DFF_P_/D", 18.067, 18.067, +0.000
   shift, typ, setup, "u_delay1.memory_address[2]$_DFF_P_/D", 18.073, 18.073, +0.000
   shift, typ, setup, "u_delay0.memory_address[7]$_DFF_P_/D", 18.099, 18.099, +0.000
   shift, typ, setup, "u_delay1.memory_address[7]$_DFF_P_/D", 18.101, 18.101, +0.000
   shift, typ, setup, "u_delay0.memory_address[3]$_DFF_P_/D", 18.101, 18.101, +0.000
   shift, typ, setup, "u_delay1.memory_address[3]$_DFF_P_/D", 18.101, 18.101, +0.000
   shift, typ, setup, "u_delay0.memory_address[1]$_DFF_P_/D", 18.123, 18.123, +0.000
   shift, typ, setup, "u_delay1.memory_address[1]$_DFF_P_/D", 18.129, 18.129, +0.000
   shift, typ, setup, "u_delay1.memory_address[4]$_DFF_P_/D", 18.154, 18.154, +0.000
   shift, typ, setup, "u_delay0.memory_address[4]$_DFF_P_/D", 18.154, 18.154, +0.000
   shift, typ, setup, "u_delay0.memory_address[5]$_DFF_P_/D", 18.183, 18.183, +0.000
   shift, typ, setup, "u_delay1.memory_address[5]$_DFF_P_/D", 18.193, 18.193, +0.000
   shift, typ, setup, "u_delay0.memory_address[6]$_DFF_P_/D", 18.213, 18.213, +0.000
   shift, typ, setup, "u_delay1.memory_address[6]$_DFF_P_/D", 18.214, 18.214, +0.000
   shift, typ, setup, "u_coef1.read_enable$_DFF_P_/D", 18.243, 18.243, +0.000
   shift, typ, setup, "u_delay0.write_enable$_DFF_P_/D", 18.251, 18.251, +0.000
   shift, typ, setup, "u_delay1.write_enable$_DFF_P_/D", 18.255, 18.255, +0.000
   shift, typ, setup, "u_delay0.memory_address[0]$_DFF_P_/D", 18.268, 18.268, +0.000
   shift, typ, setup, "u_delay1.memory_address[0]$_DFF_P_/D", 18.274, 18.274, +0.000
   shift, typ, setup, "u_coef0.read_enable$_DFF_P_/D", 18.327, 18.327, +0.000
   shift, typ, hold, "u_normalizer.chain_quotient[20]$_DFF_P_/SCD", 0.111, 0.111, +0.000
   shift, typ, hold, "u_normalizer.chain_quotient[40]$_DFF_P_/SCD", 0.137, 0.137, +0.000
   shift, typ, hold, "u_normalizer.chain_quotient[23]$_DFF_P_/SCD", 0.141, 0.141, +0.000
   shift, typ, hold, "u_demodulator.g_word[6].word_b[9]$_DFF_P_/SCD", 0.141, 0.141, +0.000
   shift, typ, hold, "u_normalizer.chain_quotient[21]$_DFF_P_/SCD", 0.143, 0.143, +0.000
   shift, typ, hold, "u_demodulator.g_word[6].word_b[14]$_DFF_P_/SCD", 0.148, 0.148, +0.000
   shift, typ, hold, "u_demodulator.g_word[2].word_b[30]$_DFF_P_/SCD", 0.156, 0.156, +0.000
   shift, typ, hold, "u_demodulator.g_word[6].word_b[13]$_DFF_P_/SCD", 0.156, 0.156, +0.000
   shift, typ, hold, "u_demodulator.g_word[9].word_b[5]$_DFF_P_/SCD", 0.158, 0.158, +0.000
   shift, typ, hold, "u_demodulator.g_word[4].word_a[10]$_DFF_P_/SCD", 0.161, 0.161, +0.000
   shift, typ, hold, "u_demodulator.g_word[7].word_b[0]$_DFF_P_/SCD", 0.162, 0.162, +0.000
   shift, typ, hold, "u_normalizer.chain_quotient[41]$_DFF_P_/SCD", 0.162, 0.162, +0.000
   shift, typ, hold, "u_demodulator.g_word[4].word_a[26]$_DFF_P_/SCD", 0.163, 0.163, +0.000
   shift, typ, hold, "u_normalizer.chain_quotient[43]$_DFF_P_/SCD", 0.164, 0.164, +0.000
   shift, typ, hold, "u_demodulator.g_word[7].word_b[10]$_DFF_P_/SCD", 0.164, 0.164, +0.000
   shift, typ, hold, "coef_data[68]$_DFFE_PP_/SCD", 0.165, 0.165, +0.000
   shift, typ, hold, "u_demodulator.g_word[4].word_a[34]$_DFF_P_/SCD", 0.165, 0.165, +0.000
   shift, typ, hold, "coef_data[2]$_DFFE_PP_/SCD", 0.166, 0.166, +0.000
   shift, typ, hold, "u_normalizer.chain_divisor[70]$_DFF_P_/SCD", 0.166, 0.166, +0.000
   shift, typ, hold, "u_demodulator.g_word[9].word_b[7]$_DFF_P_/SCD", 0.166, 0.166, +0.000
   shift, fast, setup, "u_delay0.memory_address[2]$_DFF_P_/D", 18.733, 18.733, +0.000
   shift, fast, setup, "u_delay1.memory_address[2]$_DFF_P_/D", 18.737, 18.737, +0.000
   shift, fast, setup, "u_delay0.memory_address[7]$_DFF_P_/D", 18.752, 18.752, +0.000
   shift, fast, setup, "u_delay1.memory_address[3]$_DFF_P_/D", 18.753, 18.753, +0.000
   shift, fast, setup, "u_delay0.memory_address[3]$_DFF_P_/D", 18.753, 18.753, +0.000
   shift, fast, setup, "u_delay1.memory_address[7]$_DFF_P_/D", 18.754, 18.754, +0.000
   shift, fast, setup, "u_delay0.memory_address[1]$_DFF_P_/D", 18.765, 18.765, +0.000
   shift, fast, setup, "u_delay1.memory_address[1]$_DFF_P_/D", 18.769, 18.769, +0.000
   shift, fast, setup, "u_delay1.memory_address[4]$_DFF_P_/D", 18.784, 18.784, +0.000
   shift, fast, setup, "u_delay0.memory_address[4]$_DFF_P_/D", 18.784, 18.784, +0.000
   shift, fast, setup, "u_delay0.memory_address[5]$_DFF_P_/D", 18.795, 18.795, +0.000
   shift, fast, setup, "u_delay1.memory_address[5]$_DFF_P_/D", 18.803, 18.803, +0.000
   shift, fast, setup, "u_delay0.memory_address[6]$_DFF_P_/D", 18.815, 18.815, +0.000
   shift, fast, setup, "u_delay1.memory_address[6]$_DFF_P_/D", 18.815, 18.815, +0.000
   shift, fast, setup, "u_delay0.write_enable$_DFF_P_/D", 18.859, 18.859, +0.000
   shift, fast, setup, "u_delay0.memory_address[0]$_DFF_P_/D", 18.860, 18.860, +0.000
   shift, fast, setup, "u_delay1.memory_address[0]$_DFF_P_/D", 18.863, 18.863, +0.000
   shift, fast, setup, "u_delay1.write_enable$_DFF_P_/D", 18.864, 18.864, +0.000
   shift, fast, setup, "u_coef1.read_enable$_DFF_P_/D", 18.871, 18.871, +0.000
   shift, fast, setup, "u_delay1.read_enable$_DFF_P_/D", 18.883, 18.883, +0.000
   shift, fast, hold, "u_demodulator.g_word[6].word_b[9]$_DFF_P_/SCD", 0.065, 0.065, +0.000
   shift, fast, hold, "u_coef1.memory_write_data[29]$_DFF_P_/SCD", 0.065, 0.065, +0.000
   shift, fast, hold, "coef_write_data[95]$_DFFE_PP_/SCD", 0.066, 0.066, +0.000
   shift, fast, hold, "u_coef1.memory_write_data[31]$_DFF_P_/SCD", 0.069, 0.069, +0.000
   shift, fast, hold, "u_coef0.memory_address[2]$_DFF_P_/SCD", 0.071, 0.071, +0.000
   shift, fast, hold, "u_demodulator.g_word[6].word_b[14]$_DFF_P_/SCD", 0.071, 0.071, +0.000
   shift, fast, hold, "u_coef1.memory_write_data[39]$_DFF_P_/SCD", 0.073, 0.073, +0.000
   shift, fast, hold, "u_normalizer.chain_quotient[20]$_DFF_P_/SCD", 0.073, 0.073, +0.000
   shift, fast, hold, "u_coef1.memory_address[4]$_DFF_P_/SCD", 0.075, 0.075, +0.000
   shift, fast, hold, "u_coef0.memory_write_data[33]$_DFF_P_/SCD", 0.076, 0.076, +0.000
   shift, fast, hold, "u_coef1.memory_write_data[30]$_DFF_P_/SCD", 0.077, 0.077, +0.000
   shift, fast, hold, "u_coef1.memory_write_data[32]$_DFF_P_/SCD", 0.078, 0.078, +0.000
   shift, fast, hold, "u_demodulator.g_word[6].word_b[13]$_DFF_P_/SCD", 0.078, 0.078, +0.000
   shift, fast, hold, "u_demodulator.g_word[4].word_a[10]$_DFF_P_/SCD", 0.079, 0.079, +0.000
   shift, fast, hold, "u_demodulator.g_word[9].word_b[5]$_DFF_P_/SCD", 0.081, 0.081, +0.000
   shift, fast, hold, "u_demodulator.g_word[7].word_b[0]$_DFF_P_/SCD", 0.082, 0.082, +0.000
   shift, fast, hold, "u_demodulator.g_word[1].word_b[2]$_DFF_P_/SCD", 0.083, 0.083, +0.000
   shift, fast, hold, "u_coef0.memory_write_data[34]$_DFF_P_/SCD", 0.084, 0.084, +0.000
   shift, fast, hold, "u_demodulator.g_word[4].word_a[26]$_DFF_P_/SCD", 0.084, 0.084, +0.000
   shift, fast, hold, "u_normalizer.chain_quotient[40]$_DFF_P_/SCD", 0.085, 0.085, +0.000
