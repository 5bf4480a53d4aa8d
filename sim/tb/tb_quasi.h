// Quasi-static settings at their readers
#pragma once

class Vtb_top;

// Count the H_ACTIVE misses of tb_top.v's row start check, one check per camera
void check_h_active(const Vtb_top& top, bool rows_expected);

// Count the flush margin misses of each camera's tx FIFO, one check per camera
void check_flush_margin(const Vtb_top& top);

// Count the table write misses of tb_top.v, one check per camera
void check_table_writes(const Vtb_top& top);
