s/assign end_waiting = slot_valid \& slot_job.kind == JOB_END;/assign end_waiting = slot_valid \& slot_job.kind == JOB_DECODE;/
