.. Written by flow/scripts/pin_map.tcl from pnm, the mended RTL's second layout (build/flow/8_final.odb of make views at commit 8de6056), commit 98f1ed4.
   Edit the generator or its database, not this file.

Die 475.038 x 111.510 um. Positions are pin centres in um from the south-west corner of the die, x along the north and south edges and y along the west and east edges.

.. list-table:: Signal pins by edge, pnm, the mended RTL's second layout (build/flow/8_final.odb of make views at commit 8de6056), commit 98f1ed4
   :header-rows: 1
   :widths: 16 12 16 56

   * - Edge
     - Pins
     - Layers
     - Span (um)
   * - West
     - 137
     - M4
     - 48.108 to 86.796
   * - North
     - 25
     - M5
     - 23.436 to 25.740
   * - South
     - 40
     - M5
     - 363.660 to 367.404
   * - East
     - 131
     - M4
     - 43.980 to 56.460

.. list-table:: West edge, south to north, pnm, the mended RTL's second layout (build/flow/8_final.odb of make views at commit 8de6056), commit 98f1ed4
   :header-rows: 1
   :widths: 46 10 10 34

   * - Ports
     - Pins
     - Layer
     - Span (um)
   * - ``scan_en``
     - 1
     - M4
     - 48.108
   * - ``scan_in[0]`` to ``[7]``
     - 8
     - M4
     - 48.204 to 48.876
   * - ``scan_mode``
     - 1
     - M4
     - 48.972
   * - ``scan_out[0]`` to ``[7]``
     - 8
     - M4
     - 49.068 to 49.740
   * - ``axi_rst_n``
     - 1
     - M4
     - 55.596
   * - ``clk_axi``
     - 1
     - M4
     - 55.692
   * - ``clk_core``
     - 1
     - M4
     - 55.788
   * - ``core_rst_n``
     - 1
     - M4
     - 55.884
   * - ``irq``
     - 1
     - M4
     - 75.852
   * - ``s_axi_araddr[0]`` to ``[15]``
     - 16
     - M4
     - 75.948 to 77.388
   * - ``s_axi_arready``
     - 1
     - M4
     - 77.484
   * - ``s_axi_arvalid``
     - 1
     - M4
     - 77.580
   * - ``s_axi_awaddr[0]`` to ``[15]``
     - 16
     - M4
     - 77.676 to 79.116
   * - ``s_axi_awready``
     - 1
     - M4
     - 79.212
   * - ``s_axi_awvalid``
     - 1
     - M4
     - 79.308
   * - ``s_axi_bready``
     - 1
     - M4
     - 79.404
   * - ``s_axi_bresp[0]`` to ``[1]``
     - 2
     - M4
     - 79.500 to 79.596
   * - ``s_axi_bvalid``
     - 1
     - M4
     - 79.692
   * - ``s_axi_rdata[0]`` to ``[31]``
     - 32
     - M4
     - 79.788 to 82.764
   * - ``s_axi_rready``
     - 1
     - M4
     - 82.860
   * - ``s_axi_rresp[0]`` to ``[1]``
     - 2
     - M4
     - 82.956 to 83.052
   * - ``s_axi_rvalid``
     - 1
     - M4
     - 83.148
   * - ``s_axi_wdata[0]`` to ``[31]``
     - 32
     - M4
     - 83.244 to 86.220
   * - ``s_axi_wready``
     - 1
     - M4
     - 86.316
   * - ``s_axi_wstrb[0]`` to ``[3]``
     - 4
     - M4
     - 86.412 to 86.700
   * - ``s_axi_wvalid``
     - 1
     - M4
     - 86.796

.. list-table:: North edge, west to east, pnm, the mended RTL's second layout (build/flow/8_final.odb of make views at commit 8de6056), commit 98f1ed4
   :header-rows: 1
   :widths: 46 10 10 34

   * - Ports
     - Pins
     - Layer
     - Span (um)
   * - ``sample_i[0]`` to ``[11]``
     - 12
     - M5
     - 23.436 to 24.492
   * - ``sample_q[0]`` to ``[11]``
     - 12
     - M5
     - 24.588 to 25.644
   * - ``sample_valid``
     - 1
     - M5
     - 25.740

.. list-table:: South edge, west to east, pnm, the mended RTL's second layout (build/flow/8_final.odb of make views at commit 8de6056), commit 98f1ed4
   :header-rows: 1
   :widths: 46 10 10 34

   * - Ports
     - Pins
     - Layer
     - Span (um)
   * - ``rxmer_index[0]`` to ``[12]``
     - 13
     - M5
     - 363.660 to 364.812
   * - ``rxmer_last``
     - 1
     - M5
     - 364.908
   * - ``rxmer_power[0]`` to ``[23]``
     - 24
     - M5
     - 365.004 to 367.212
   * - ``rxmer_ready``
     - 1
     - M5
     - 367.308
   * - ``rxmer_valid``
     - 1
     - M5
     - 367.404

.. list-table:: East edge, south to north, pnm, the mended RTL's second layout (build/flow/8_final.odb of make views at commit 8de6056), commit 98f1ed4
   :header-rows: 1
   :widths: 46 10 10 34

   * - Ports
     - Pins
     - Layer
     - Span (um)
   * - ``result_data[0]`` to ``[127]``
     - 128
     - M4
     - 43.980 to 56.172
   * - ``result_last``
     - 1
     - M4
     - 56.268
   * - ``result_ready``
     - 1
     - M4
     - 56.364
   * - ``result_valid``
     - 1
     - M4
     - 56.460
