.. This file is generated from the final DEF of each level by scripts/spare_tables.py (make spare-tables). Edit the layout, not this file.

.. table:: Spare cells of each level, generated from the final DEF of each level by scripts/spare_tables.py (make spare-tables). Area in um2.

   ==========  ================  ========  =========
   kind        master            lrp_chip  lrp_lanes
   ==========  ================  ========  =========
   islands                       82        36
   nand        sg13g2_nand2_1    82        36
   nor         sg13g2_nor2_1     82        36
   inverter_a  sg13g2_inv_1      82        36
   inverter_b  sg13g2_inv_1      3         36
   mux         sg13g2_mux2_1     82        36
   and_or      sg13g2_a21o_1     3         36
   buffer      sg13g2_buf_4      3         36
   flop        sg13g2_sdfrbpq_1  82        36
   tie_high    sg13g2_tiehi      3         36
   tie_low     sg13g2_tielo      82        36
   cells                         504       360
   in use                        0         0
   area                          9046.6    5356.1
   ==========  ================  ========  =========
