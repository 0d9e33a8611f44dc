../../top/config.mk