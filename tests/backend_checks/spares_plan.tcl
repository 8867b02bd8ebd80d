set eco_spares_used {spare_0_0 spare_0_1 spare_0_2 spare_7_1}
