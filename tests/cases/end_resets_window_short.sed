s/last     = int'(end_done + SWEEP_MARGIN - offset);/last     = int'(end_done - SWEEP_MARGIN - offset);/
