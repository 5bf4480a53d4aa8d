// Quasi-static settings at their readers

#include "tb_quasi.h"

#include "Vtb_top.h"
#include "tb_case.h"
#include "tb_report.h"

#include <cstdio>

#ifdef TB_PROBES
void check_h_active(const Vtb_top& top, bool rows_expected) {
    for (int camera = 0; camera < CAMERAS; ++camera) {
        uint32_t reads = top.probe_h_active_reads[camera];
        uint32_t misses = top.probe_h_active_misses[camera];
        uint32_t least = top.probe_h_active_least[camera];
        char static_for[32] = "no row start";
        if (reads > 0)
            std::snprintf(static_for, sizeof static_for, "%u ns", least);
        report.check(misses == 0 && (reads > 0 || !rows_expected), true,
                     "camera %d H_ACTIVE held %u ns before and one tx SCLK after each of %u row starts "
                     "(%u misses, least time held before a read %s)", camera, top.probe_h_active_window, reads,
                     misses, static_for);
    }
}

void check_flush_margin(const Vtb_top& top) {
    for (int camera = 0; camera < CAMERAS; ++camera) {
        uint32_t measured = top.probe_flush_measured[camera];
        char least[32] = "none measured";
        if (measured > 0)
            std::snprintf(least, sizeof least, "%d tx SCLK cycles", int32_t(top.probe_flush_least[camera]));
        report.check(top.probe_flush_misses[camera] == 0, true,
                     "camera %d tx FIFO flush seen within 4 tx SCLK cycles of reading the last word written ahead of "
                     "each reset that cut the writer (%u cuts, %u with that word read, %u misses, least margin %s)",
                     camera, top.probe_flush_cuts[camera], measured, top.probe_flush_misses[camera], least);
    }
}

void check_table_writes(const Vtb_top& top) {
    for (int camera = 0; camera < CAMERAS; ++camera)
        report.check(top.probe_table_misses[camera] == 0, true,
                     "camera %d: %u table writes, none while live or within three line strobes before a "
                     "pixel that is not gray reaches the transmitter (%u misses)", camera,
                     top.probe_table_writes[camera], top.probe_table_misses[camera]);
}
#endif
