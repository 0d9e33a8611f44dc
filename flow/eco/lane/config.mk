../../lane/config.mk