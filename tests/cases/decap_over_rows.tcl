set decap_target_pf 400.0
