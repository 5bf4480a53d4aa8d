// Sensor link model
#pragma once

#include <cstdint>
#include <functional>
#include <vector>

#include "tb_case.h"

// Words of one sensor row on one lane, per the sensor link format. A row of more pixel words than
// H_ACTIVE needs carries a filler code in the extra ones.
int sensor_row_words(int h_active);
uint16_t sensor_word(const Case& test, int lane, const Plane& codes, int row, int exposure, int word,
                     int pixel_words = -1);

class Sensor {
public:
    // Called at each accepted frame sync: returns the case frame to send, or -1 for a warm-up frame
    std::function<int(int camera, uint64_t time_ps)> choose_frame;

    // Called once per row of a case frame with the nominal start of its LPD row
    std::function<void(int camera, int frame, int row, double start_ps)> row_started;

    Sensor(int camera, const Case& test, uint32_t seed);

    uint64_t next_time() const { return next_ps_; }

    // Apply every pin change due at time_ps
    void fire(uint64_t time_ps, uint8_t& clock_pin, uint8_t& data_pins);

    // Watch the frame-sync output after each evaluation
    void observe_fsync(uint64_t time_ps, bool level) {
        if (level != last_fsync_)
            fsync_changed(time_ps, level);
    }

    // Sync pulses that met a busy sensor while case frames were running
    bool streaming = false;
    int late_syncs = 0;
    int accepted_syncs = 0;
    bool strict = false;

private:
    struct Frame {
        int64_t row0_bit;
        int case_frame;
        int data_frame;
    };

    int camera_;
    const Case& test_;
    uint64_t random_;
    double ui_ps_;
    double t0_ps_;
    double jitter_ps_;
    int64_t line_bits_;
    int64_t row_bits_;
    int row_words_;
    std::vector<const Event*> altered_;

    bool sending_;
    int64_t clock_bit_ = 0;
    uint64_t clock_ps_ = 0;
    int64_t lane_bit_[LANES];
    int lane_value_[LANES];
    uint64_t lane_ps_[LANES];
    int64_t lane_next_bit_[LANES];
    int lane_next_value_[LANES];
    uint64_t next_ps_ = 0;

    bool last_fsync_ = false;
    int64_t ready_bit_ = 0;
    std::vector<Frame> frames_;

    int bit(int lane, int64_t n) const;
    double uniform(double low, double high);
    void fsync_changed(uint64_t time_ps, bool level);
    void start_sending(uint64_t time_ps);
    double edge_ps(int64_t n) const { return t0_ps_ + double(n) * ui_ps_; }
    void schedule_lane(int lane);
    void update_next();
};
