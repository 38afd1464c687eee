# The inverter that drives evict_action[0] becomes a buffer, so an output
# changes its function and the cone comparison must stop.
/INVx1_ASAP7_75t_R _20507_ (/s/INVx1_ASAP7_75t_R/BUFx2_ASAP7_75t_R/
