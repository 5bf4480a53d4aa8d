// Control-plane cases: sensor I2C, calibration loader and control reset
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <utility>
#include <vector>

#include "tb_case.h"
#include "tb_flash.h"
#include "tb_i2c.h"
#include "tb_link.h"
#include "tb_spi.h"

class ControlScript {
public:
    using Next = std::function<void()>;

    ControlScript(SpiMaster& spi, const Case& test, double osc_ppm);

    // Read the control file written by model.control_cases
    bool load(const std::string& path, std::string& error);

    std::unique_ptr<I2cTarget> target[CAMERAS];
    QspiFlash flash;
    bool has_flash = false;

    // Harness flow
    bool video() const { return video_; }
    bool configure_from_flash() const { return configure_ == "flash"; }
    void loading(Next resume);
    void booted(Next resume);
    void case_started();
    bool done() const { return done_; }
    bool close(Next finished);
    void summarize();
    std::function<void()> finish;

    // Models and pins
    uint64_t next_time() const;
    uint64_t silence_deadline() const;
    void fire(uint64_t time_ps);
    void observe(uint64_t time_ps, uint8_t irq_n, uint8_t control_reset);
    void observe_tx(uint8_t underrun, uint8_t tx_reset);

    // Whether an output framing error, or a restart of the row and frame sequence, is expected now, after a
    // tx reset of the script
    bool framing(int camera, uint64_t time_ps) const;
    bool pause_row(int camera, double start_ps, bool frame_start);

    // Rows: sensor starts, every decoded output row, and gray rows of the reload window
    void row_started(int camera, int frame, int row, double start_ps);
    void output_row(const OutputRow& row);
    bool gray_allowed(int camera, int frame, int row, double start_ps, bool gray, bool camera_valid);
    bool affects_video() const { return event_kind_ != "none"; }

private:
    struct Field {
        uint32_t address = 0;
        int lsb = 0;
        int width = 0;
        uint32_t get(uint32_t value) const {
            return (value >> lsb) & (width >= 32 ? 0xFFFFFFFFu : (1u << width) - 1);
        }
        uint32_t put(uint32_t value) const {
            return (value & (width >= 32 ? 0xFFFFFFFFu : (1u << width) - 1)) << lsb;
        }
    };
    struct Expect {
        std::string name;
        uint32_t address = 0;
        uint32_t value = 0;
        uint32_t mask = 0;
    };
    struct CameraRows {
        bool gray_seen = false;
        bool live_again = false;
        int gray_rows = 0;
        int late_gray = 0;
        int valid_gray = 0;
        int live_frame = -1;
        int live_row = -1;
        double live_start_ps = 0.0;
        double last_start_ps = -1.0;
        int last_index = -1;
        int timing_errors = 0;
        int rows_after_load = 0;
        int gray_after_load = 0;
        int reset_rows = 0;
        int reset_misses = 0;
        int leftover_rows = 0;
        int applied_rows = 0;
        int applied_misses = 0;
        bool applied_first_ok = false;
        double applied_first_ps = -1.0;
        double case_last_ps = -1.0;
        int case_last_index = -1;
        std::vector<double> frame_starts;
    };

    SpiMaster& spi_;
    const Case& test_;
    double line_ps_;
    std::string script_;
    std::string configure_ = "spi";
    bool video_ = true;
    std::string load_outcome_ = "complete";
    int boot_passes_ = 2;
    int final_passes_ = 2;
    std::map<std::string, Field> fields_;
    std::vector<Expect> expect_;
    std::deque<std::function<void(Next)>> steps_;
    bool done_ = false;
    bool case_running_ = false;
    bool aborted_ = false;

    // Timed write of the reload or control reset
    std::string event_kind_ = "none";
    int event_frame_ = 0;
    int event_row_ = 0;
    double event_phase_ = 0.0;
    double row0_ps_ = -1.0;
    double sensor_line_ps_ = 0.0;
    uint64_t event_due_ps_ = UINT64_MAX;
    double window_ps_ = 1e300;
    double load_end_ps_ = 1e300;
    bool load_over_ = false;
    CameraRows rows_[CAMERAS];

    // Geometry that the bank's reset values give, which a failed load after a control reset leaves
    Geometry reset_geometry_;
    double restart_ps_ = 1e300;

    // Interrupt pin and control reset probe
    uint8_t irq_n_ = 1;
    uint64_t irq_fall_ps_ = 0;
    uint8_t control_reset_ = 0;
    uint64_t control_reset_end_ps_ = 0;

    // Bring-up: sensor set-up, statistics at every STATS_DONE, interrupts around a cable drop
    struct SensorStep {
        bool read = false;
        uint16_t address = 0;
        int bytes = 1;
        uint16_t value = 0;
    };
    struct CableStep {
        int camera = 0;
        int frame = 0;
        int row = 0;
        double phase = 0.0;
        bool connect = false;
        double row_ps = -1.0;
        double time_ps = -1.0;
    };
    struct CameraIrq {
        int lost = 0;
        int relocked = 0;
        double lost_ps = -1.0;
        double relocked_ps = -1.0;
        double lost_fall_ps = -1.0;
        double relocked_fall_ps = -1.0;
        int status_at_lost = -1;
        int status_at_relock = -1;
    };
    using FrameKey = std::pair<int, int>;
    std::vector<SensorStep> sensor_steps_;
    std::vector<CableStep> cable_steps_;
    std::map<FrameKey, std::vector<uint32_t>> stats_expected_;
    std::set<FrameKey> stats_gray_;
    std::map<FrameKey, bool> stats_outcome_;
    std::set<FrameKey> stats_compared_;
    int stats_frame_[CAMERAS] = {-1, -1, -1, -1};
    bool stats_offset_known_[CAMERAS] = {false, false, false, false};
    int64_t stats_offset_[CAMERAS] = {0, 0, 0, 0};
    bool isr_on_ = false;
    bool isr_busy_ = false;
    uint32_t isr_mask_ = 0;
    int isr_calls_ = 0;
    int isr_spurious_ = 0;
    CameraIrq irq_[CAMERAS];
    long dropped_rows_[CAMERAS] = {-1, -1, -1, -1};

    // Underrun rounds: TX_CYCLE below the least and back, a timing restart after each, then a tx reset
    int tx_cycle_short_ = 0;
    int tx_cycle_case_ = 0;
    std::vector<int> extra_lines_;
    uint8_t underrun_level_ = 0;
    int underrun_rows_[CAMERAS] = {0, 0, 0, 0};
    struct TxReset {
        double time_ps = 0.0;
        bool restarted[CAMERAS] = {false, false, false, false};
    };
    std::vector<TxReset> tx_resets_;
    int odd_rounds_ = 0;
    int rounds_checked_ = 0;

    const Field& field(const std::string& name, int camera = -1) const;
    void then(std::function<void(Next)> step) { steps_.push_back(std::move(step)); }
    void run();
    void read(const std::string& name, int camera, std::function<void(uint16_t, uint32_t)> done);
    void write(const std::string& name, int camera, uint32_t value, std::function<void(uint16_t)> done = nullptr);
    void poll(const std::string& name, int camera, std::function<bool(uint32_t)> until, uint64_t limit_ps,
              std::function<void(uint32_t, bool)> done);
    void wait_idle(uint64_t limit_ps, Next next);
    void check_load(bool complete, int passes, Next next);
    void check_registers(Next next);
    void check_flash_passes(int passes);

    void i2c_script();
    void i2c_command(int camera, uint8_t device, uint16_t address, bool wide, bool read, uint16_t data);
    void i2c_wait(uint32_t cameras, std::function<void(int camera, uint32_t status)> check);
    void spi_write_script();
    void corrupt_script(Next resume);
    void reload_script();
    void timed_write();
    void failed_load_script();
    void underrun_script();
    void underrun_round(size_t round);
    void underrun_summary();

    void bringup_loading();
    void bringup_setup(Next resume);
    void sensor_step(size_t index);
    void wait_irq(uint64_t limit_ps, std::function<void(bool)> done);
    void serve_interrupt();
    void read_stats(int camera, int frame);
    void compare_stats(int camera, int frame, const std::vector<uint32_t>& read, uint32_t again);
    bool bringup_close(Next finished);
    void bringup_summary();
};

// Checks of the I2C target and flash models against procedural masters, clean and faulty
int control_model_checks();
