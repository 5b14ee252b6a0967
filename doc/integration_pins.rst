.. Written by scripts/views/pin_table.tcl from the pin list of the hand-off views
   of layout eco_r4 (make pin-table). Do not edit by hand.

.. table:: Signal pins of layout eco_r4, centers of the pin shapes

   ========================================= ========= ===== ===== ============================== ==============================
   Pins                                      Direction Edge  Layer x (um)                         y (um)
   ========================================= ========= ===== ===== ============================== ==============================
   ``tone_data[0]`` to ``tone_data[127]``    input     south M5    74.892 to 202.908, step 1.008  0.144
   ``tone_index[0]`` to ``tone_index[7]``    input     south M5    203.916 to 210.972, step 1.008 0.144
   ``tone_symbol[0]`` to ``tone_symbol[3]``  input     south M5    211.980 to 215.004, step 1.008 0.144
   ``tone_occasion``                         input     south M5    216.012                        0.144
   ``tone_empty``                            input     south M5    217.020                        0.144
   ``tone_valid``                            input     south M5    218.028                        0.144
   ``tone_ready``                            output    south M5    219.036                        0.144
   ``clk_fe``                                input     south M5    220.044                        0.144
   ``rst_fe_n``                              input     south M5    221.052                        0.144
   ``report_valid``                          output    south M5    222.060                        0.144
   ``report_ready``                          input     south M5    223.068                        0.144
   ``report_data[0]`` to ``report_data[63]`` output    south M5    224.076 to 287.580, step 1.008 0.144
   ``scan_out[0]`` to ``scan_out[7]``        output    west  M4    0.144                          119.004 to 121.692, step 0.384
   ``scan_in[0]`` to ``scan_in[7]``          input     west  M4    0.144                          122.076 to 124.764, step 0.384
   ``scan_en``                               input     west  M4    0.144                          125.148
   ``scan_mode``                             input     west  M4    0.144                          125.532
   ``clk_scan``                              input     west  M4    0.144                          125.916
   ``rst_core_n``                            input     west  M4    0.144                          126.300
   ``rst_apb_n``                             input     west  M4    0.144                          126.684
   ``clk_apb``                               input     west  M4    0.144                          127.068
   ``apb_paddr[0]`` to ``apb_paddr[11]``     input     west  M4    0.144                          127.452 to 131.676, step 0.384
   ``apb_psel``                              input     west  M4    0.144                          132.060
   ``apb_penable``                           input     west  M4    0.144                          132.444
   ``apb_pwrite``                            input     west  M4    0.144                          132.828
   ``apb_pwdata[0]`` to ``apb_pwdata[31]``   input     west  M4    0.144                          133.212 to 145.116, step 0.384
   ``apb_prdata[0]`` to ``apb_prdata[31]``   output    west  M4    0.144                          145.500 to 157.404, step 0.384
   ``apb_pready``                            output    west  M4    0.144                          157.788
   ``apb_pslverr``                           output    west  M4    0.144                          158.172
   ``clk_ref``                               input     north M5    211.884                        228.006
   ========================================= ========= ===== ===== ============================== ==============================

.. table:: Supply pins of layout eco_r4, centers of the bump sites

   ==== ===== ===== ============== ==============================================================================================================================================================================================================================================================================================================================================
   Net  Layer Sites Site (um)      Centers (um)
   ==== ===== ===== ============== ==============================================================================================================================================================================================================================================================================================================================================
   VDD  M9    148   1.600 x 16.000 every x of 11.124, 36.324, 61.524, 86.724, 111.924, 137.124, 162.324, 187.524, 212.724, 237.924, 263.124, 288.324, 313.524, 338.724, 358.288 with every y of 15.875, 33.475, 58.275, 83.075, 107.875, 132.675, 157.475, 182.275, 207.075, 216.790, without (237.924, 182.275), (237.924, 207.075), (237.924, 216.790), plus (237.924, 175.075)
   VDDA M9    1     1.600 x 8.000  (218.876, 215.740)
   VSS  M9    149   1.600 x 16.000 every x of 4.160, 23.724, 48.924, 74.124, 99.324, 124.524, 149.724, 174.924, 200.124, 225.324, 250.524, 275.724, 300.924, 326.124, 351.324 with every y of 11.360, 21.075, 45.875, 70.675, 95.475, 120.275, 145.075, 169.875, 194.675, 212.275, without (225.324, 194.675), (225.324, 212.275), plus (225.324, 187.475)
   VSSA M9    1     1.600 x 8.000  (224.876, 215.740)
   ==== ===== ===== ============== ==============================================================================================================================================================================================================================================================================================================================================

