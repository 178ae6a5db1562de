# tb
