.. Written by flow/checks/correlation.py from the flow's and sign-off's timing of one final database.

Release 1.1 timing correlation
==============================

The flow's timing stage (build/flow/timing) against sign-off's timing of the same final database, in ns. The check fails on a difference over 20 ps.

Worst slacks
------------

.. csv-table::
   :header: mode, corner, figure, flow, sign-off, difference

   func, slow, worst setup side, 0.000, 0.000, +0.000
   func, slow, worst register setup, 0.095, 0.095, +0.000
   func, slow, worst hold side, 0.220, 0.220, +0.000
   func, slow, worst register hold, 0.220, 0.220, +0.000
   func, typ, worst setup side, 0.000, 0.000, +0.000
   func, typ, worst register setup, 1.593, 1.593, +0.000
   func, typ, worst hold side, 0.131, 0.131, +0.000
   func, typ, worst register hold, 0.131, 0.131, +0.000
   func, fast, worst setup side, 0.000, 0.000, +0.000
   func, fast, worst register setup, 2.271, 2.271, +0.000
   func, fast, worst hold side, 0.063, 0.063, +0.000
   func, fast, worst register hold, 0.063, 0.063, +0.000
   shift, slow, worst setup side, 8.477, 8.477, +0.000
   shift, slow, worst register setup, 16.827, 16.827, +0.000
   shift, slow, worst hold side, 0.220, 0.220, +0.000
   shift, slow, worst register hold, 0.220, 0.220, +0.000
   shift, typ, worst setup side, 9.026, 9.026, +0.000
   shift, typ, worst register setup, 18.054, 18.054, +0.000
   shift, typ, worst hold side, 0.130, 0.130, +0.000
   shift, typ, worst register hold, 0.130, 0.130, +0.000
   shift, fast, worst setup side, 9.337, 9.337, +0.000
   shift, fast, worst register setup, 18.728, 18.728, +0.000
   shift, fast, worst hold side, 0.063, 0.063, +0.000
   shift, fast, worst register hold, 0.063, 0.063, +0.000

The 20 worst endpoints of each mode and corner
----------------------------------------------

.. csv-table::
   :header: mode, corner, check, endpoint, flow, sign-off, difference

   func, slow, setup, "u_demodulator.g_word[1].word_b[36]$_DFF_P_/D", 0.095, 0.095, +0.000
   func, slow, setup, "u_demodulator.g_word[6].word_b[36]$_DFF_P_/D", 0.118, 0.118, +0.000
   func, slow, setup, "u_demodulator.g_word[6].word_b[37]$_DFF_P_/D", 0.149, 0.149, +0.000
   func, slow, setup, "u_demodulator.g_word[8].word_b[36]$_DFF_P_/D", 0.194, 0.194, +0.000
   func, slow, setup, "u_demodulator.g_word[10].word_b[36]$_DFF_P_/D", 0.204, 0.204, +0.000
   func, slow, setup, "u_demodulator.g_word[8].word_b[37]$_DFF_P_/D", 0.207, 0.207, +0.000
   func, slow, setup, "u_demodulator.g_word[0].word_b[36]$_DFF_P_/D", 0.213, 0.213, +0.000
   func, slow, setup, "u_demodulator.g_word[5].word_b[36]$_DFF_P_/D", 0.225, 0.225, +0.000
   func, slow, setup, "u_demodulator.g_word[3].word_b[36]$_DFF_P_/D", 0.225, 0.225, +0.000
   func, slow, setup, "u_demodulator.g_word[9].word_b[36]$_DFF_P_/D", 0.226, 0.226, +0.000
   func, slow, setup, "u_calibrator.product_sum[23]$_DFF_P_/D", 0.226, 0.226, +0.000
   func, slow, setup, "u_demodulator.g_word[1].word_b[37]$_DFF_P_/D", 0.243, 0.243, +0.000
   func, slow, setup, "u_demodulator.g_word[2].word_b[36]$_DFF_P_/D", 0.244, 0.244, +0.000
   func, slow, setup, "u_demodulator.g_word[11].word_b[36]$_DFF_P_/D", 0.244, 0.244, +0.000
   func, slow, setup, "u_demodulator.g_word[10].word_b[37]$_DFF_P_/D", 0.248, 0.248, +0.000
   func, slow, setup, "u_demodulator.g_word[7].word_b[36]$_DFF_P_/D", 0.251, 0.251, +0.000
   func, slow, setup, "u_demodulator.g_word[3].word_b[37]$_DFF_P_/D", 0.253, 0.253, +0.000
   func, slow, setup, "u_demodulator.g_word[2].word_b[37]$_DFF_P_/D", 0.256, 0.256, +0.000
   func, slow, setup, "u_demodulator.g_word[5].word_b[37]$_DFF_P_/D", 0.258, 0.258, +0.000
   func, slow, setup, "u_demodulator.g_word[11].word_b[37]$_DFF_P_/D", 0.259, 0.259, +0.000
   func, slow, hold, "coef_write_data[67]$_DFFE_PP_/SCD", 0.220, 0.220, +0.000
   func, slow, hold, "u_intake.input_spot[3]$_DFF_P_/D", 0.223, 0.223, +0.000
   func, slow, hold, "u_intake.input_valid$_DFF_PN0_/D", 0.225, 0.225, +0.000
   func, slow, hold, "coef_data[14]$_DFFE_PP_/SCD", 0.226, 0.226, +0.000
   func, slow, hold, "coef_write_data[69]$_DFFE_PP_/SCD", 0.229, 0.229, +0.000
   func, slow, hold, "coef_write_data[76]$_DFFE_PP_/SCD", 0.230, 0.230, +0.000
   func, slow, hold, "coef_write_data[7]$_DFFE_PP_/SCD", 0.231, 0.231, +0.000
   func, slow, hold, "coef_write_data[2]$_DFFE_PP_/SCD", 0.234, 0.234, +0.000
   func, slow, hold, "scan_lockup_5_head/D", 0.234, 0.234, +0.000
   func, slow, hold, "delay_write_data[55]$_DFF_P_/D", 0.235, 0.235, +0.000
   func, slow, hold, "u_intake.input_spot[2]$_DFF_P_/D", 0.235, 0.235, +0.000
   func, slow, hold, "coef_write_data[6]$_DFFE_PP_/SCD", 0.238, 0.238, +0.000
   func, slow, hold, "u_intake.input_spot[1]$_DFF_P_/D", 0.238, 0.238, +0.000
   func, slow, hold, "phase[29]$_DFFE_PN0P_/SCD", 0.239, 0.239, +0.000
   func, slow, hold, "u_demodulator.g_word[4].word_b[1]$_DFF_P_/SCD", 0.240, 0.240, +0.000
   func, slow, hold, "coef_data[11]$_DFFE_PP_/SCD", 0.240, 0.240, +0.000
   func, slow, hold, "u_intake.input_b[15]$_DFF_P_/D", 0.240, 0.240, +0.000
   func, slow, hold, "coef_data[74]$_DFFE_PP_/SCD", 0.242, 0.242, +0.000
   func, slow, hold, "u_intake.input_b[11]$_DFF_P_/D", 0.242, 0.242, +0.000
   func, slow, hold, "coef_data[72]$_DFFE_PP_/SCD", 0.242, 0.242, +0.000
   func, typ, setup, "u_result_buffer.read_pointer[7]$_DFFE_PN0P_/D", 1.593, 1.593, +0.000
   func, typ, setup, "u_result_buffer.read_pointer[8]$_DFFE_PN0P_/D", 1.594, 1.594, +0.000
   func, typ, setup, "u_result_buffer.read_pointer[6]$_DFFE_PN0P_/D", 1.617, 1.617, +0.000
   func, typ, setup, "res_data[90]$_DFFE_PN0P_/D", 1.677, 1.677, +0.000
   func, typ, setup, "res_data[94]$_DFFE_PN0P_/D", 1.706, 1.706, +0.000
   func, typ, setup, "res_data[87]$_DFFE_PN0P_/D", 1.707, 1.707, +0.000
   func, typ, setup, "res_data[93]$_DFFE_PN0P_/D", 1.713, 1.713, +0.000
   func, typ, setup, "res_data[92]$_DFFE_PN0P_/D", 1.715, 1.715, +0.000
   func, typ, setup, "res_data[91]$_DFFE_PN0P_/D", 1.721, 1.721, +0.000
   func, typ, setup, "res_data[86]$_DFFE_PN0P_/D", 1.731, 1.731, +0.000
   func, typ, setup, "res_data[89]$_DFFE_PN0P_/D", 1.731, 1.731, +0.000
   func, typ, setup, "u_result_buffer.read_pointer[5]$_DFFE_PN0P_/D", 1.745, 1.745, +0.000
   func, typ, setup, "res_data[41]$_DFFE_PN0P_/D", 1.791, 1.791, +0.000
   func, typ, setup, "res_data[44]$_DFFE_PN0P_/D", 1.791, 1.791, +0.000
   func, typ, setup, "res_data[42]$_DFFE_PN0P_/D", 1.793, 1.793, +0.000
   func, typ, setup, "res_data[52]$_DFFE_PN0P_/D", 1.795, 1.795, +0.000
   func, typ, setup, "res_data[43]$_DFFE_PN0P_/D", 1.798, 1.798, +0.000
   func, typ, setup, "res_data[40]$_DFFE_PN0P_/D", 1.798, 1.798, +0.000
   func, typ, setup, "res_data[72]$_DFFE_PN0P_/D", 1.800, 1.800, +0.000
   func, typ, setup, "res_data[37]$_DFFE_PN0P_/D", 1.801, 1.801, +0.000
   func, typ, hold, "u_intake.input_valid$_DFF_PN0_/D", 0.131, 0.131, +0.000
   func, typ, hold, "u_demodulator.g_word[5].word_a[35]$_DFF_P_/SCD", 0.133, 0.133, +0.000
   func, typ, hold, "u_spot_queue.g_entry[12].entry[4]$_DFF_P_/SCD", 0.134, 0.134, +0.000
   func, typ, hold, "u_demodulator.g_word[4].word_b[1]$_DFF_P_/SCD", 0.136, 0.136, +0.000
   func, typ, hold, "u_normalizer.chain_tag[63]$_DFF_P_/D", 0.137, 0.137, +0.000
   func, typ, hold, "u_normalizer.chain_quotient[126]$_DFF_P_/D", 0.137, 0.137, +0.000
   func, typ, hold, "u_normalizer.chain_tag[67]$_DFF_P_/D", 0.138, 0.138, +0.000
   func, typ, hold, "u_intake.input_spot[3]$_DFF_P_/D", 0.138, 0.138, +0.000
   func, typ, hold, "u_normalizer.chain_quotient[127]$_DFF_P_/D", 0.139, 0.139, +0.000
   func, typ, hold, "u_normalizer.chain_tag[60]$_DFF_P_/D", 0.140, 0.140, +0.000
   func, typ, hold, "delay_write_data[55]$_DFF_P_/D", 0.140, 0.140, +0.000
   func, typ, hold, "u_normalizer.chain_tag[61]$_DFF_P_/SCD", 0.141, 0.141, +0.000
   func, typ, hold, "u_normalizer.chain_tag[65]$_DFF_P_/SCD", 0.141, 0.141, +0.000
   func, typ, hold, "u_normalizer.chain_quotient[125]$_DFF_P_/D", 0.141, 0.141, +0.000
   func, typ, hold, "u_intake.input_b[15]$_DFF_P_/D", 0.142, 0.142, +0.000
   func, typ, hold, "u_normalizer.chain_tag[64]$_DFF_P_/D", 0.143, 0.143, +0.000
   func, typ, hold, "u_intake.input_spot[2]$_DFF_P_/D", 0.143, 0.143, +0.000
   func, typ, hold, "u_intake.input_b[11]$_DFF_P_/D", 0.143, 0.143, +0.000
   func, typ, hold, "u_normalizer.chain_quotient[107]$_DFF_P_/SCD", 0.143, 0.143, +0.000
   func, typ, hold, "u_normalizer.chain_tag[62]$_DFF_P_/D", 0.144, 0.144, +0.000
   func, fast, setup, "u_result_buffer.read_pointer[8]$_DFFE_PN0P_/D", 2.271, 2.271, +0.000
   func, fast, setup, "u_result_buffer.read_pointer[7]$_DFFE_PN0P_/D", 2.279, 2.279, +0.000
   func, fast, setup, "u_result_buffer.read_pointer[6]$_DFFE_PN0P_/D", 2.297, 2.297, +0.000
   func, fast, setup, "res_data[90]$_DFFE_PN0P_/D", 2.357, 2.357, +0.000
   func, fast, setup, "u_result_buffer.read_pointer[5]$_DFFE_PN0P_/D", 2.369, 2.369, +0.000
   func, fast, setup, "res_data[94]$_DFFE_PN0P_/D", 2.375, 2.375, +0.000
   func, fast, setup, "res_data[87]$_DFFE_PN0P_/D", 2.376, 2.376, +0.000
   func, fast, setup, "res_data[93]$_DFFE_PN0P_/D", 2.379, 2.379, +0.000
   func, fast, setup, "res_data[92]$_DFFE_PN0P_/D", 2.379, 2.379, +0.000
   func, fast, setup, "res_data[91]$_DFFE_PN0P_/D", 2.384, 2.384, +0.000
   func, fast, setup, "res_data[89]$_DFFE_PN0P_/D", 2.388, 2.388, +0.000
   func, fast, setup, "res_data[86]$_DFFE_PN0P_/D", 2.389, 2.389, +0.000
   func, fast, setup, "res_data[41]$_DFFE_PN0P_/D", 2.419, 2.419, +0.000
   func, fast, setup, "res_data[44]$_DFFE_PN0P_/D", 2.419, 2.419, +0.000
   func, fast, setup, "res_data[42]$_DFFE_PN0P_/D", 2.422, 2.422, +0.000
   func, fast, setup, "res_data[40]$_DFFE_PN0P_/D", 2.423, 2.423, +0.000
   func, fast, setup, "res_data[43]$_DFFE_PN0P_/D", 2.425, 2.425, +0.000
   func, fast, setup, "res_data[37]$_DFFE_PN0P_/D", 2.425, 2.425, +0.000
   func, fast, setup, "res_data[52]$_DFFE_PN0P_/D", 2.427, 2.427, +0.000
   func, fast, setup, "res_data[39]$_DFFE_PN0P_/D", 2.427, 2.427, +0.000
   func, fast, hold, "u_demodulator.g_word[5].word_a[35]$_DFF_P_/SCD", 0.063, 0.063, +0.000
   func, fast, hold, "u_spot_queue.g_entry[12].entry[4]$_DFF_P_/SCD", 0.065, 0.065, +0.000
   func, fast, hold, "u_demodulator.g_word[1].word_b[14]$_DFF_P_/SCD", 0.066, 0.066, +0.000
   func, fast, hold, "u_demodulator.g_word[3].word_a[11]$_DFF_P_/SCD", 0.068, 0.068, +0.000
   func, fast, hold, "u_intake.input_valid$_DFF_PN0_/D", 0.069, 0.069, +0.000
   func, fast, hold, "u_demodulator.g_word[4].word_b[1]$_DFF_P_/SCD", 0.070, 0.070, +0.000
   func, fast, hold, "u_demodulator.g_word[3].word_a[8]$_DFF_P_/SCD", 0.070, 0.070, +0.000
   func, fast, hold, "u_normalizer.chain_quotient[126]$_DFF_P_/D", 0.071, 0.071, +0.000
   func, fast, hold, "u_normalizer.chain_tag[63]$_DFF_P_/D", 0.071, 0.071, +0.000
   func, fast, hold, "sum_b[0]$_DFF_P_/SCD", 0.071, 0.071, +0.000
   func, fast, hold, "u_normalizer.chain_tag[67]$_DFF_P_/D", 0.071, 0.071, +0.000
   func, fast, hold, "u_normalizer.chain_tag[65]$_DFF_P_/SCD", 0.071, 0.071, +0.000
   func, fast, hold, "u_demodulator.g_word[0].word_a[35]$_DFF_P_/SCD", 0.072, 0.072, +0.000
   func, fast, hold, "u_normalizer.chain_tag[61]$_DFF_P_/SCD", 0.072, 0.072, +0.000
   func, fast, hold, "u_demodulator.g_word[2].word_a[13]$_DFF_P_/SCD", 0.073, 0.073, +0.000
   func, fast, hold, "u_normalizer.chain_quotient[127]$_DFF_P_/D", 0.073, 0.073, +0.000
   func, fast, hold, "u_demodulator.g_word[1].word_b[10]$_DFF_P_/SCD", 0.073, 0.073, +0.000
   func, fast, hold, "u_normalizer.chain_tag[60]$_DFF_P_/D", 0.073, 0.073, +0.000
   func, fast, hold, "u_normalizer.chain_quotient[125]$_DFF_P_/D", 0.074, 0.074, +0.000
   func, fast, hold, "u_demodulator.g_word[1].word_b[13]$_DFF_P_/SCD", 0.074, 0.074, +0.000
   shift, slow, setup, "u_delay1.memory_address[1]$_DFF_P_/D", 16.827, 16.827, +0.000
   shift, slow, setup, "u_delay1.memory_address[3]$_DFF_P_/D", 16.833, 16.833, +0.000
   shift, slow, setup, "u_delay1.memory_address[4]$_DFF_P_/D", 16.836, 16.836, +0.000
   shift, slow, setup, "u_delay0.memory_address[3]$_DFF_P_/D", 16.845, 16.845, +0.000
   shift, slow, setup, "u_delay0.memory_address[4]$_DFF_P_/D", 16.847, 16.847, +0.000
   shift, slow, setup, "u_delay1.memory_address[5]$_DFF_P_/D", 16.850, 16.850, +0.000
   shift, slow, setup, "u_delay0.memory_address[5]$_DFF_P_/D", 16.860, 16.860, +0.000
   shift, slow, setup, "u_delay0.memory_address[1]$_DFF_P_/D", 16.868, 16.868, +0.000
   shift, slow, setup, "u_delay1.memory_address[6]$_DFF_P_/D", 16.954, 16.954, +0.000
   shift, slow, setup, "u_delay0.memory_address[6]$_DFF_P_/D", 16.954, 16.954, +0.000
   shift, slow, setup, "u_coef1.memory_write_data[36]$_DFF_P_/D", 16.955, 16.955, +0.000
   shift, slow, setup, "u_delay1.memory_address[2]$_DFF_P_/D", 16.958, 16.958, +0.000
   shift, slow, setup, "u_delay0.memory_address[2]$_DFF_P_/D", 16.967, 16.967, +0.000
   shift, slow, setup, "u_delay1.memory_address[0]$_DFF_P_/D", 17.068, 17.068, +0.000
   shift, slow, setup, "u_delay0.memory_address[0]$_DFF_P_/D", 17.068, 17.068, +0.000
   shift, slow, setup, "u_delay0.read_enable$_DFF_P_/D", 17.078, 17.078, +0.000
   shift, slow, setup, "u_delay1.read_enable$_DFF_P_/D", 17.080, 17.080, +0.000
   shift, slow, setup, "u_delay0.memory_enable$_DFF_P_/D", 17.293, 17.293, +0.000
   shift, slow, setup, "u_delay1.memory_enable$_DFF_P_/D", 17.298, 17.298, +0.000
   shift, slow, setup, "u_delay1.write_enable$_DFF_P_/D", 17.303, 17.303, +0.000
   shift, slow, hold, "coef_write_data[67]$_DFFE_PP_/SCD", 0.220, 0.220, +0.000
   shift, slow, hold, "u_intake.input_spot[3]$_DFF_P_/D", 0.223, 0.223, +0.000
   shift, slow, hold, "u_intake.input_valid$_DFF_PN0_/D", 0.224, 0.224, +0.000
   shift, slow, hold, "coef_data[14]$_DFFE_PP_/SCD", 0.226, 0.226, +0.000
   shift, slow, hold, "coef_write_data[69]$_DFFE_PP_/SCD", 0.229, 0.229, +0.000
   shift, slow, hold, "coef_write_data[76]$_DFFE_PP_/SCD", 0.230, 0.230, +0.000
   shift, slow, hold, "coef_write_data[7]$_DFFE_PP_/SCD", 0.231, 0.231, +0.000
   shift, slow, hold, "coef_write_data[2]$_DFFE_PP_/SCD", 0.234, 0.234, +0.000
   shift, slow, hold, "scan_lockup_5_head/D", 0.234, 0.234, +0.000
   shift, slow, hold, "delay_write_data[55]$_DFF_P_/D", 0.234, 0.234, +0.000
   shift, slow, hold, "u_intake.input_spot[2]$_DFF_P_/D", 0.235, 0.235, +0.000
   shift, slow, hold, "u_intake.input_spot[1]$_DFF_P_/D", 0.238, 0.238, +0.000
   shift, slow, hold, "coef_write_data[6]$_DFFE_PP_/SCD", 0.238, 0.238, +0.000
   shift, slow, hold, "phase[29]$_DFFE_PN0P_/SCD", 0.239, 0.239, +0.000
   shift, slow, hold, "u_demodulator.g_word[4].word_b[1]$_DFF_P_/SCD", 0.240, 0.240, +0.000
   shift, slow, hold, "u_intake.input_b[15]$_DFF_P_/D", 0.240, 0.240, +0.000
   shift, slow, hold, "coef_data[11]$_DFFE_PP_/SCD", 0.240, 0.240, +0.000
   shift, slow, hold, "u_intake.input_b[11]$_DFF_P_/D", 0.241, 0.241, +0.000
   shift, slow, hold, "coef_data[74]$_DFFE_PP_/SCD", 0.242, 0.242, +0.000
   shift, slow, hold, "coef_data[72]$_DFFE_PP_/SCD", 0.242, 0.242, +0.000
   shift, typ, setup, "u_delay1.memory_address[1]$_DFF_P_/D", 18.054, 18.054, +0.000
   shift, typ, setup, "u_delay1.memory_address[3]$_DFF_P_/D", 18.059, 18.059, +0.000
   shift, typ, setup, "u_delay1.memory_address[4]$_DFF_P_/D", 18.065, 18.065, +0.000
   shift, typ, setup, "u_delay0.memory_address[3]$_DFF_P_/D", 18.070, 18.070, +0.000
   shift, typ, setup, "u_delay1.memory_address[5]$_DFF_P_/D", 18.073, 18.073, +0.000
   shift, typ, setup, "u_delay0.memory_address[4]$_DFF_P_/D", 18.075, 18.075, +0.000
   shift, typ, setup, "u_delay0.memory_address[5]$_DFF_P_/D", 18.083, 18.083, +0.000
   shift, typ, setup, "u_delay0.memory_address[1]$_DFF_P_/D", 18.092, 18.092, +0.000
   shift, typ, setup, "u_delay1.memory_address[2]$_DFF_P_/D", 18.141, 18.141, +0.000
   shift, typ, setup, "u_delay0.memory_address[6]$_DFF_P_/D", 18.144, 18.144, +0.000
   shift, typ, setup, "u_delay1.memory_address[6]$_DFF_P_/D", 18.145, 18.145, +0.000
   shift, typ, setup, "u_delay0.memory_address[2]$_DFF_P_/D", 18.150, 18.150, +0.000
   shift, typ, setup, "u_coef1.memory_write_data[36]$_DFF_P_/D", 18.160, 18.160, +0.000
   shift, typ, setup, "u_delay0.read_enable$_DFF_P_/D", 18.178, 18.178, +0.000
   shift, typ, setup, "u_delay1.read_enable$_DFF_P_/D", 18.179, 18.179, +0.000
   shift, typ, setup, "u_delay1.memory_address[0]$_DFF_P_/D", 18.210, 18.210, +0.000
   shift, typ, setup, "u_delay0.memory_address[0]$_DFF_P_/D", 18.210, 18.210, +0.000
   shift, typ, setup, "u_delay0.memory_enable$_DFF_P_/D", 18.310, 18.310, +0.000
   shift, typ, setup, "u_delay1.memory_enable$_DFF_P_/D", 18.317, 18.317, +0.000
   shift, typ, setup, "u_delay1.write_enable$_DFF_P_/D", 18.332, 18.332, +0.000
   shift, typ, hold, "u_intake.input_valid$_DFF_PN0_/D", 0.130, 0.130, +0.000
   shift, typ, hold, "u_demodulator.g_word[5].word_a[35]$_DFF_P_/SCD", 0.133, 0.133, +0.000
   shift, typ, hold, "u_spot_queue.g_entry[12].entry[4]$_DFF_P_/SCD", 0.134, 0.134, +0.000
   shift, typ, hold, "u_demodulator.g_word[4].word_b[1]$_DFF_P_/SCD", 0.136, 0.136, +0.000
   shift, typ, hold, "u_normalizer.chain_tag[63]$_DFF_P_/D", 0.137, 0.137, +0.000
   shift, typ, hold, "u_normalizer.chain_quotient[126]$_DFF_P_/D", 0.137, 0.137, +0.000
   shift, typ, hold, "u_intake.input_spot[3]$_DFF_P_/D", 0.137, 0.137, +0.000
   shift, typ, hold, "u_normalizer.chain_tag[67]$_DFF_P_/D", 0.138, 0.138, +0.000
   shift, typ, hold, "delay_write_data[55]$_DFF_P_/D", 0.139, 0.139, +0.000
   shift, typ, hold, "u_normalizer.chain_quotient[127]$_DFF_P_/D", 0.139, 0.139, +0.000
   shift, typ, hold, "u_normalizer.chain_tag[60]$_DFF_P_/D", 0.140, 0.140, +0.000
   shift, typ, hold, "u_normalizer.chain_tag[61]$_DFF_P_/SCD", 0.141, 0.141, +0.000
   shift, typ, hold, "u_normalizer.chain_tag[65]$_DFF_P_/SCD", 0.141, 0.141, +0.000
   shift, typ, hold, "u_normalizer.chain_quotient[125]$_DFF_P_/D", 0.141, 0.141, +0.000
   shift, typ, hold, "u_intake.input_b[15]$_DFF_P_/D", 0.141, 0.141, +0.000
   shift, typ, hold, "u_intake.input_spot[2]$_DFF_P_/D", 0.142, 0.142, +0.000
   shift, typ, hold, "u_intake.input_b[11]$_DFF_P_/D", 0.142, 0.142, +0.000
   shift, typ, hold, "u_normalizer.chain_tag[64]$_DFF_P_/D", 0.143, 0.143, +0.000
   shift, typ, hold, "u_normalizer.chain_quotient[107]$_DFF_P_/SCD", 0.143, 0.143, +0.000
   shift, typ, hold, "u_normalizer.chain_tag[62]$_DFF_P_/D", 0.144, 0.144, +0.000
   shift, fast, setup, "u_delay1.memory_address[1]$_DFF_P_/D", 18.728, 18.728, +0.000
   shift, fast, setup, "u_delay1.memory_address[3]$_DFF_P_/D", 18.729, 18.729, +0.000
   shift, fast, setup, "u_delay1.memory_address[5]$_DFF_P_/D", 18.736, 18.736, +0.000
   shift, fast, setup, "u_delay0.memory_address[3]$_DFF_P_/D", 18.740, 18.740, +0.000
   shift, fast, setup, "u_delay1.memory_address[4]$_DFF_P_/D", 18.740, 18.740, +0.000
   shift, fast, setup, "u_delay0.memory_address[5]$_DFF_P_/D", 18.746, 18.746, +0.000
   shift, fast, setup, "u_delay0.memory_address[4]$_DFF_P_/D", 18.751, 18.751, +0.000
   shift, fast, setup, "u_delay0.memory_address[1]$_DFF_P_/D", 18.762, 18.762, +0.000
   shift, fast, setup, "u_delay1.memory_address[2]$_DFF_P_/D", 18.772, 18.772, +0.000
   shift, fast, setup, "u_delay0.read_enable$_DFF_P_/D", 18.778, 18.778, +0.000
   shift, fast, setup, "u_delay0.memory_address[6]$_DFF_P_/D", 18.779, 18.779, +0.000
   shift, fast, setup, "u_delay1.read_enable$_DFF_P_/D", 18.779, 18.779, +0.000
   shift, fast, setup, "u_delay1.memory_address[6]$_DFF_P_/D", 18.780, 18.780, +0.000
   shift, fast, setup, "u_delay0.memory_address[2]$_DFF_P_/D", 18.782, 18.782, +0.000
   shift, fast, setup, "u_coef1.memory_write_data[36]$_DFF_P_/D", 18.829, 18.829, +0.000
   shift, fast, setup, "u_delay1.memory_address[0]$_DFF_P_/D", 18.835, 18.835, +0.000
   shift, fast, setup, "u_delay0.memory_address[0]$_DFF_P_/D", 18.835, 18.835, +0.000
   shift, fast, setup, "u_delay0.memory_enable$_DFF_P_/D", 18.863, 18.863, +0.000
   shift, fast, setup, "u_delay1.memory_enable$_DFF_P_/D", 18.872, 18.872, +0.000
   shift, fast, setup, "u_delay0.write_enable$_DFF_P_/D", 18.894, 18.894, +0.000
   shift, fast, hold, "u_demodulator.g_word[5].word_a[35]$_DFF_P_/SCD", 0.063, 0.063, +0.000
   shift, fast, hold, "u_spot_queue.g_entry[12].entry[4]$_DFF_P_/SCD", 0.065, 0.065, +0.000
   shift, fast, hold, "u_demodulator.g_word[1].word_b[14]$_DFF_P_/SCD", 0.066, 0.066, +0.000
   shift, fast, hold, "u_intake.input_valid$_DFF_PN0_/D", 0.068, 0.068, +0.000
   shift, fast, hold, "u_demodulator.g_word[3].word_a[11]$_DFF_P_/SCD", 0.068, 0.068, +0.000
   shift, fast, hold, "u_demodulator.g_word[4].word_b[1]$_DFF_P_/SCD", 0.070, 0.070, +0.000
   shift, fast, hold, "u_demodulator.g_word[3].word_a[8]$_DFF_P_/SCD", 0.070, 0.070, +0.000
   shift, fast, hold, "u_normalizer.chain_quotient[126]$_DFF_P_/D", 0.071, 0.071, +0.000
   shift, fast, hold, "u_normalizer.chain_tag[63]$_DFF_P_/D", 0.071, 0.071, +0.000
   shift, fast, hold, "sum_b[0]$_DFF_P_/SCD", 0.071, 0.071, +0.000
   shift, fast, hold, "u_normalizer.chain_tag[67]$_DFF_P_/D", 0.071, 0.071, +0.000
   shift, fast, hold, "u_normalizer.chain_tag[65]$_DFF_P_/SCD", 0.071, 0.071, +0.000
   shift, fast, hold, "u_demodulator.g_word[0].word_a[35]$_DFF_P_/SCD", 0.072, 0.072, +0.000
   shift, fast, hold, "u_normalizer.chain_tag[61]$_DFF_P_/SCD", 0.072, 0.072, +0.000
   shift, fast, hold, "u_demodulator.g_word[2].word_a[13]$_DFF_P_/SCD", 0.073, 0.073, +0.000
   shift, fast, hold, "u_normalizer.chain_quotient[127]$_DFF_P_/D", 0.073, 0.073, +0.000
   shift, fast, hold, "u_demodulator.g_word[1].word_b[10]$_DFF_P_/SCD", 0.073, 0.073, +0.000
   shift, fast, hold, "u_normalizer.chain_tag[60]$_DFF_P_/D", 0.073, 0.073, +0.000
   shift, fast, hold, "u_normalizer.chain_quotient[125]$_DFF_P_/D", 0.074, 0.074, +0.000
   shift, fast, hold, "delay_write_data[55]$_DFF_P_/D", 0.074, 0.074, +0.000
