// Test case data
#pragma once

#include <cstdint>
#include <string>
#include <vector>

constexpr int CAMERAS = 4;
constexpr int LANES = 3;

struct Geometry {
    int h_active = 0;
    int v_active = 0;
    int h_total = 0;
    int v_total = 0;
};

struct CameraSetup {
    double ppm = 0.0;
    double clock_skew_ps = 0.0;
    double lane_skew_ps[LANES] = {0.0, 0.0, 0.0};
    int fsync_latency_cycles = 2;
    double fsync_latency_lines = 1.0;
    bool start_at_fsync = false;
    bool clock_at_fsync = false;
};

struct RegisterWrite {
    uint32_t address = 0;
    uint32_t data = 0;
    uint32_t readback_mask = 0;
    std::string name;
};

struct TableWrite {
    int camera = 0;
    int table = 0;
    int index = 0;
    uint64_t value = 0;
};

enum class EventKind { DropRow, BadWord, RowLength };

// Row that the sensor leaves out, sends with one word changed on one lane, or sends with more or
// fewer pixel words on every lane
struct Event {
    EventKind kind = EventKind::DropRow;
    int camera = 0;
    int frame = 0;
    int row = 0;
    int exposure = -1;
    int lane = 0;
    int word = 0;
    uint16_t value = 0;
    int pixel_words = 0;
};

// Register write made once the statistics of a case frame have been read
struct StatsWrite {
    int after_frame = 0;
    uint32_t address = 0;
    uint32_t data = 0;
    std::string name;
};

// One frame of one camera, rows of H_ACTIVE values
using Plane = std::vector<uint16_t>;

struct Case {
    std::string name;
    std::string folder;
    Geometry geometry;
    int frames = 0;
    double osc_ppm = 0.0;
    double jitter_ps = 0.0;
    uint32_t seed = 1;
    int spi_khz = 5000;
    bool stream_at_start = false;
    bool restart_timing = false;
    int underrun_expected = -1;
    int v_total_after = 0;
    int fsync_line_before = 0;
    int fsync_line_after = 0;
    int frame_change_frame = 0;
    CameraSetup camera[CAMERAS];
    std::vector<RegisterWrite> writes;
    std::vector<RegisterWrite> enables;
    std::vector<TableWrite> tables;
    std::vector<Event> events;

    // lpd[camera][frame], spd[camera][frame]: V_ACTIVE x H_ACTIVE codes
    std::vector<Plane> lpd[CAMERAS];
    std::vector<Plane> spd[CAMERAS];

    // expected[camera][frame]: V_ACTIVE x (H_ACTIVE + 3) words
    std::vector<Plane> expected[CAMERAS];

    // stats[camera][frame]: statistics entries 0 to 73, empty where the case has none
    std::vector<std::vector<uint32_t>> stats[CAMERAS];
    std::vector<StatsWrite> stats_writes;
    bool has_stats() const { return !stats[0].empty(); }

    int row_words() const { return geometry.h_active + 3; }
    double line_ps() const { return geometry.h_total * 10000.0; }
    bool dropped(int camera, int frame, int row, int exposure) const;
    int dropped_rows(int camera) const;
    std::vector<const Event*> altered_rows(int camera) const;
};

// Read the plan written by case_plan.py and the hex files it names
bool load_case(const std::string& plan_path, Case& result, std::string& error);
