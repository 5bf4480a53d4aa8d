// Top-level testbench harness

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif
#if VM_TRACE
#include "verilated_fst_c.h"
#endif

#include "tb_case.h"
#include "tb_control.h"
#include "tb_events.h"
#include "tb_link.h"
#include "tb_quasi.h"
#include "tb_report.h"
#include "tb_score.h"
#include "tb_sensor.h"
#include "tb_spi.h"
#include "tb_stats.h"

Report report;

namespace {

const uint64_t US = 1000000ull;
const uint64_t MS = 1000ull * US;

// Receiver state in CAM_STATUS.RX_STATE from which lanes are trained and wait for a start of row
const uint32_t RX_STATE_ALIGN = 3;

#ifdef TB_PROBES
// FIFO levels from the pointer taps of tb_top.v
struct FifoProbes {
    int rx_peak[CAMERAS] = {0, 0, 0, 0};
    int tx_low[CAMERAS] = {-1, -1, -1, -1};
    uint64_t samples = 0;

    void sample(const Vtb_top& t) {
        ++samples;
        for (int camera = 0; camera < CAMERAS; ++camera) {
            int rx = int(((t.probe_rx_write >> (10 * camera)) - (t.probe_rx_read >> (10 * camera))) & 0x3FF);
            rx_peak[camera] = std::max(rx_peak[camera], rx);

            // Take the tx level only while the core writes the row that the link sends
            if ((t.probe_tx_filling >> camera & 1) && (t.probe_tx_sending >> camera & 1)) {
                int tx = int(((t.probe_tx_write >> (11 * camera)) - (t.probe_tx_read >> (11 * camera))) & 0x7FF);
                if (tx_low[camera] < 0 || tx < tx_low[camera])
                    tx_low[camera] = tx;
            }
        }
    }
};
#endif

struct Field {
    uint32_t address;
    int lsb;
    int width;
    uint32_t reset_value;
    uint32_t get(uint32_t value) const { return (value >> lsb) & (width >= 32 ? 0xFFFFFFFFu : (1u << width) - 1); }
};

class Harness {
public:
    Harness(const Case& test, std::map<std::string, Field> fields, VerilatedContext& context)
        : test_(test), fields_(std::move(fields)), context_(context), top_(new Vtb_top(&context)),
          spi_(test.spi_khz), score_(test), events_(test), stats_(test, spi_) {
        pins();
        if (stats_.active())
            stats_.set_addresses(stats_addresses());
        events_.spi_write = [this](uint32_t address, uint32_t data, std::function<void()> done) {
            spi_.write(uint16_t(address), data, [address, data, done](uint16_t status, uint32_t) {
                report.progress("write of %08x to %03x done, status word %04x", data, address, status);
                done();
            });
        };
        events_.spi_read = [this](uint32_t address, std::function<void(uint32_t)> done) {
            spi_.read(uint16_t(address), [done](uint16_t, uint32_t value) { done(value); });
        };
        for (int camera = 0; camera < CAMERAS; ++camera) {
            sensor_[camera].reset(new Sensor(camera, test, test.seed * 7919u + camera));
            sensor_[camera]->choose_frame = [this](int c, uint64_t t) { return choose_frame(c, t); };
            sensor_[camera]->row_started = [this](int c, int f, int r, double t) {
                score_.row_started(c, f, r, t);
                events_.row_started(c, f, r, t);
                sensor_row_ps_[c].push_back(t);
                stats_.row_started(c, f, r, t);
                if (control_)
                    control_->row_started(c, f, r, t);
            };
            sensor_[camera]->streaming = test.stream_at_start;
            monitor_[camera].reset(new OutputMonitor(camera));
            monitor_[camera]->row_done = [this](const OutputRow& row) {
                FirstCycle& first = first_[row.camera];
                if (first.port == "tx" && first.release_ps >= 0.0 && first.next_row_ps < 0.0 &&
                    row.start_ps > first.release_ps)
                    first.next_row_ps = row.start_ps;
                if (control_)
                    control_->output_row(row);
                if (cleared_)
                    output_rows_ps_[row.camera].push_back({row.start_ps, (row.header >> 14) & 1});
                score_.row_done(row);
            };
        }
#ifdef TB_LINK_STATE
        events_.state_probe = true;
#endif
        osc_half_ps_ = 20000.0 / (1.0 + test.osc_ppm * 1e-6);
        frame_ps_ = double(test.geometry.v_total) * test.line_ps() / (1.0 + test.osc_ppm * 1e-6);
    }

    int run(uint64_t limit_ps, const char* trace_path, uint64_t trace_from_ps);

    // Make the FIFO figures checks, for the full-length cases
    bool require_probes = false;

    // Check the frame-sync pulses and the first live frame against the timing restart
    bool check_bringup = false;

    bool load_events(const std::string& path, std::string& error) {
        if (!events_.load(path, error))
            return false;
        score_.gray_allowed = [this](int camera, int frame, int row, double start_ps, bool gray, bool camera_valid) {
            return events_.output_row(camera, frame, row, start_ps, gray, camera_valid);
        };
        score_.pause_allowed = [this](int camera, double start_ps, bool frame_start) {
            return events_.pause_row(camera, start_ps, frame_start);
        };
        for (int camera = 0; camera < CAMERAS; ++camera)
            monitor_[camera]->framing_allowed = [this](int c, uint64_t time_ps) { return events_.framing(c, time_ps); };
        events_.control_write = [this](uint32_t address, uint32_t data, std::function<void()> done) {
            reset_requested_ps_ = report.now_ps;
            spi_.write_short(uint16_t(address), data, [address, data, done](uint16_t status, uint32_t) {
                report.progress("write of %08x to %03x done, status word %04x", data, address, status);
                done();
            });
        };
        events_.device_reset = [this](uint64_t length_ps) {
            reset_requested_ps_ = report.now_ps;
            top_->rst_n = 0;
            reset_release_ps_ = report.now_ps + length_ps;
            report.progress("rst_n low for %.3f us", double(length_ps) * 1e-6);
        };
        events_.reset_taken = [this](bool device) { reboot(device); };
#ifdef TB_PROBES
        events_.first_cycle = [this](int camera, const std::string& port) {
            first_[camera].port = port;
            first_[camera].armed_ps = double(report.now_ps);
            report.progress("camera %d: watching the access in the first cycle after its next %s reset", camera,
                            port.c_str());
        };
#endif
        return true;
    }

    // Take the control-plane script: I2C targets, flash and its own steps
    bool load_control(const std::string& path, std::string& error) {
        control_.reset(new ControlScript(spi_, test_, test_.osc_ppm));
        if (!control_->load(path, error))
            return false;
        control_->finish = [this] { finished_ = true; };

        // Keep the gray windows of the timed events when the case has them
        if (events_.active())
            return true;
        for (int camera = 0; camera < CAMERAS; ++camera)
            monitor_[camera]->framing_allowed = [this](int c, uint64_t time_ps) {
                return control_->framing(c, time_ps);
            };
        score_.pause_allowed = [this](int camera, double start_ps, bool frame_start) {
            return control_->pause_row(camera, start_ps, frame_start);
        };
        score_.gray_allowed = [this](int camera, int frame, int row, double start_ps, bool gray, bool valid) {
            return control_->gray_allowed(camera, frame, row, start_ps, gray, valid);
        };
        return true;
    }

private:
    const Case& test_;
    std::map<std::string, Field> fields_;
    VerilatedContext& context_;
    std::unique_ptr<Vtb_top> top_;
    SpiMaster spi_;
    Scoreboard score_;
    EventRunner events_;
    StatsReader stats_;
    std::unique_ptr<Sensor> sensor_[CAMERAS];
    std::unique_ptr<OutputMonitor> monitor_[CAMERAS];
    std::unique_ptr<ControlScript> control_;
    bool loading_seen_ = false;

    CData* rx_clk_[CAMERAS];
    CData* rx_data_[CAMERAS];
    CData* tx_clk_[CAMERAS];
    CData* tx_data_[CAMERAS];
    CData* fsync_[CAMERAS];

    double osc_half_ps_;
    uint64_t osc_edges_ = 0;
    uint64_t reset_release_ps_ = 2 * US;
    double frame_ps_;

    bool configured_ = false;
    bool live_ = false;
    int live_polls_ = 0;
    bool cleared_ = false;
    bool closing_ = false;
    bool finished_ = false;
    uint64_t last_fsync_ps_[CAMERAS] = {0, 0, 0, 0};

    // Frame-sync leading edges and output row starts from the case start, for a change of V_TOTAL
    uint8_t fsync_level_[CAMERAS] = {0, 0, 0, 0};
    std::vector<double> fsync_rise_ps_[CAMERAS];
    std::vector<std::pair<double, int>> output_rows_ps_[CAMERAS];
    void check_frame_change();

    // Frame-sync pulses and the first live frame after the first timing restart
    struct Pulses {
        int count = 0;
        double first_ps = -1.0;
        double last_rise_ps = -1.0;
        int off_period = 0;
        int off_width = 0;
        double widest_error_ps = 0.0;
        double widest_period_error_ps = 0.0;
    };
    Pulses pulses_[CAMERAS];
    double restart_ps_ = -1.0;
    bool live_judged_ = false;
    uint32_t written(const std::string& name);
    void watch_pulse(int camera, double now, bool level);
    void judge_live(bool all_live);
    void summarize_pulses();

    // Reset of the register bank during the case
    bool reconfiguring_ = false;
    bool first_access_pending_ = false;
    bool device_reset_ = false;
    uint8_t last_ctrl_reset_ = 1;
    uint64_t ctrl_reset_start_ps_ = 0;
    uint64_t ctrl_reset_end_ps_ = 0;
    uint64_t reset_requested_ps_ = 0;

    // Access in the first cycle after a reset of one camera's domain
    struct FirstCycle {
        std::string port;
        double armed_ps = -1.0;
        double release_ps = -1.0;
        double strobe_ps = -1.0;
        double next_row_ps = -1.0;
        bool judged = false;
    };
    FirstCycle first_[CAMERAS];
    bool probes_seen_ = false;
    uint8_t last_spi_write_ = 0;
    uint8_t last_rx_reset_ = 0;
    uint8_t last_pipeline_reset_ = 0;
    uint8_t last_tx_reset_ = 0;
    uint8_t last_tx_strobe_ = 0;
    std::vector<double> spi_write_ps_;
    std::vector<double> sensor_row_ps_[CAMERAS];

    // Stream figures and FIFO levels
    long dropped_register_[CAMERAS] = {-1, -1, -1, -1};
    bool probing_ = false;
#ifdef TB_PROBES
    FifoProbes probes_;
#endif
    int next_case_frame_[CAMERAS] = {0, 0, 0, 0};
    int polls_ = 0;
    unsigned link_state_[CAMERAS] = {0, 0, 0, 0};
    int state_changes_live_[CAMERAS] = {0, 0, 0, 0};

    void pins();
    void watch_link_states();
    void check_link_states();
    const Field& field(const std::string& name, int camera = -1);
    int choose_frame(int camera, uint64_t time_ps);
    void boot();
    void poll_loader();
    void configure();
    void poll_live();
    void clear_events();
    void close();
    void reboot(bool device);
    void control_reset_ended(uint64_t time_ps);
    void first_access();
    void watch_probes(uint64_t now);
    void judge_first_cycle(int camera, uint64_t now);
    void summarize_streams(double wall_s);
    StatsReader::Addresses stats_addresses();
};

void Harness::pins() {
    Vtb_top* t = top_.get();
    CData* rx_clk[CAMERAS] = {&t->cam0_rx_clk, &t->cam1_rx_clk, &t->cam2_rx_clk, &t->cam3_rx_clk};
    CData* rx_data[CAMERAS] = {&t->cam0_rx_data, &t->cam1_rx_data, &t->cam2_rx_data, &t->cam3_rx_data};
    CData* tx_clk[CAMERAS] = {&t->cam0_tx_clk, &t->cam1_tx_clk, &t->cam2_tx_clk, &t->cam3_tx_clk};
    CData* tx_data[CAMERAS] = {&t->cam0_tx_data, &t->cam1_tx_data, &t->cam2_tx_data, &t->cam3_tx_data};
    CData* fsync[CAMERAS] = {&t->cam0_fsync, &t->cam1_fsync, &t->cam2_fsync, &t->cam3_fsync};
    for (int camera = 0; camera < CAMERAS; ++camera) {
        rx_clk_[camera] = rx_clk[camera];
        rx_data_[camera] = rx_data[camera];
        tx_clk_[camera] = tx_clk[camera];
        tx_data_[camera] = tx_data[camera];
        fsync_[camera] = fsync[camera];
    }
}

const Field& Harness::field(const std::string& name, int camera) {
    std::string key = camera < 0 ? name : name + "@" + std::to_string(camera);
    auto it = fields_.find(key);
    if (it == fields_.end()) {
        std::fprintf(stderr, "harness: the plan has no register field %s\n", key.c_str());
        std::exit(2);
    }
    return it->second;
}

StatsReader::Addresses Harness::stats_addresses() {
    StatsReader::Addresses at;
    at.irq_status = field("IRQ_STATUS.STATS_DONE").address;
    at.stats_done_lsb = field("IRQ_STATUS.STATS_DONE").lsb;
    at.irq_enable = field("IRQ_ENABLE.ENABLE").address;
    for (int camera = 0; camera < CAMERAS; ++camera) {
        at.index[camera] = field("STATS_INDEX.INDEX", camera).address;
        at.data[camera] = field("STATS_DATA.DATA", camera).address;
    }
    return at;
}

int Harness::choose_frame(int camera, uint64_t time_ps) {
    double interval = double(time_ps - last_fsync_ps_[camera]);
    bool first = last_fsync_ps_[camera] == 0;
    last_fsync_ps_[camera] = time_ps;
    if (next_case_frame_[camera] > 0)
        return next_case_frame_[camera]++;

    // Start the case once configured, live, and the master frame has the case geometry
    bool period_ok = !first && std::fabs(interval - frame_ps_) < 1e-3 * frame_ps_;
    if (camera == 0 || !period_ok)
        report.progress("camera %d frame sync, %s%s", camera,
                        first ? "first pulse" : (period_ok ? "period matches the case" : "period differs from the case"),
                        !configured_ ? ", configuration running" : !live_ ? ", waiting for every camera to be live" : "");
    if (!configured_ || !live_ || !period_ok)
        return -1;
    sensor_[camera]->strict = true;
    if (!cleared_) {
        clear_events();
        if (control_)
            control_->case_started();
    }
    return next_case_frame_[camera]++;
}

void Harness::boot() {
    spi_.wait_ps(30 * US, [this] {
        const Field& id = field("ID.ID");
        spi_.read(uint16_t(id.address), [this, id](uint16_t status, uint32_t value) {
            report.check(id.get(value) == 0x50495350u, true, "SPI reads ID %08x (status word %04x)", value, status);
            poll_loader();
        });
    });
}

void Harness::poll_loader() {
    if (control_ && !loading_seen_) {
        loading_seen_ = true;
        control_->loading([this] { poll_loader(); });
        return;
    }
    const Field& busy = field("STATUS.LOADER_BUSY");
    spi_.read(uint16_t(busy.address), [this, busy](uint16_t, uint32_t value) {
        if (busy.get(value) && ++polls_ < 5000) {
            spi_.wait_ps(20 * US, [this] { poll_loader(); });
            return;
        }
        report.check(!busy.get(value), true, "calibration loader idle after %d polls (STATUS %08x)", polls_, value);
        const Field& locked = field("STATUS.PLL_LOCKED");
        report.check(locked.get(value) == 1, true, "STATUS reports the PLL locked");
        if (control_) {
            control_->booted([this] { configure(); });
            return;
        }
        configure();
    });
}

void Harness::configure() {
    report.progress("configuring: %zu register writes, %zu table writes, %zu enable writes", test_.writes.size(),
                    test_.tables.size(), test_.enables.size());

    // Write the registers in the case's order, or only read back what the calibration image wrote
    bool from_flash = control_ && control_->configure_from_flash();
    std::map<uint32_t, const RegisterWrite*> last;
    for (const RegisterWrite& write : test_.writes) {
        if (!from_flash)
            spi_.write(uint16_t(write.address), write.data);
        last[write.address] = &write;
    }

    // Write the tables through each camera's window
    int camera_at = -1, table_at = -1, index_at = -1;
    int high_at[CAMERAS] = {-1, -1, -1, -1};
    for (const TableWrite& write : from_flash ? std::vector<TableWrite>() : test_.tables) {
        if (write.camera != camera_at || write.table != table_at || write.index != index_at) {
            spi_.write(uint16_t(field("TABLE_ADDR.INDEX", write.camera).address),
                       uint32_t(write.table) << field("TABLE_ADDR.TABLE", write.camera).lsb | uint32_t(write.index));
            camera_at = write.camera;
            table_at = write.table;
            index_at = write.index;
        }
        int high = int(write.value >> 32);
        if (high != high_at[write.camera]) {
            spi_.write(uint16_t(field("TABLE_DATA_HIGH.DATA", write.camera).address), uint32_t(high));
            high_at[write.camera] = high;
        }
        spi_.write(uint16_t(field("TABLE_DATA.DATA", write.camera).address), uint32_t(write.value));
        ++index_at;
    }

    // Restart the master timing, so that the case geometry applies now instead of after the default frame
    if (test_.restart_timing) {
        const Field& restart = field("COMMAND.RESTART_TIMING");
        spi_.write(uint16_t(restart.address), 1u << restart.lsb, [this](uint16_t status, uint32_t) {
            report.progress("master timing restarted (status word %04x), output rows of the next 150 us follow",
                            status);
            if (restart_ps_ < 0.0)
                restart_ps_ = double(report.now_ps);
            score_.show_from_ps = double(report.now_ps) - 40e6;
            score_.show_until_ps = double(report.now_ps) + 150e6;
        });
    }

    // Enable the cameras, which closes their table windows
    for (const RegisterWrite& write : test_.enables) {
        if (!from_flash)
            spi_.write(uint16_t(write.address), write.data);
        last[write.address] = &write;
    }

    // Read back every readable register that was written
    auto mismatches = std::make_shared<int>(0);
    auto reads = std::make_shared<int>(0);
    for (auto& entry : last) {
        const RegisterWrite* write = entry.second;
        if (!write->readback_mask)
            continue;
        ++*reads;
        spi_.read(uint16_t(write->address), [write, mismatches](uint16_t, uint32_t value) {
            if ((value ^ write->data) & write->readback_mask) {
                ++*mismatches;
                report.detail("%s (%03x) reads %08x after writing %08x", write->name.c_str(), write->address, value,
                              write->data);
            }
        });
    }

    // Check that nothing was refused, then clear the events
    const Field& refused = field("IRQ_STATUS.WRITE_REFUSED");
    spi_.read(uint16_t(refused.address), [this, refused, mismatches, reads](uint16_t, uint32_t value) {
        report.check(*mismatches == 0, true, "%d of %d written registers read back unchanged", *reads - *mismatches,
                     *reads);
        report.check(refused.get(value) == 0, true, "no register or table write refused (IRQ_STATUS %08x)", value);
        if (test_.underrun_expected >= 0) {
            const Field& underrun = field("IRQ_STATUS.TX_UNDERRUN");
            report.check(underrun.get(value) == 0, true, "TX_UNDERRUN %x after the timing restart, expected 0",
                         underrun.get(value));
        }
        report.progress("IRQ_STATUS %08x before it is cleared", value);
        spi_.write(uint16_t(refused.address), 0xFFFFFFFFu, [this](uint16_t, uint32_t) {
            configured_ = true;
            report.progress("configuration done after %d SPI frames", spi_.frames);
            if (reconfiguring_) {
                reconfiguring_ = false;
                events_.reconfigured(double(report.now_ps));
            }
            poll_live();
        });
    });
}

void Harness::poll_live() {
    // Turn each sensor's streaming on once its receiver has trained, and wait for every camera to be live
    auto count = std::make_shared<int>(0);
    auto states = std::make_shared<std::string>();
    for (int camera = 0; camera < CAMERAS; ++camera) {
        const Field& live = field("CAM_STATUS.LIVE", camera);
        const Field& rx_state = field("CAM_STATUS.RX_STATE", camera);
        spi_.read(uint16_t(live.address), [this, camera, live, rx_state, count, states](uint16_t, uint32_t value) {
            *count += live.get(value);
            char text[16];
            std::snprintf(text, sizeof text, " %08x", value);
            *states += text;
            if (!sensor_[camera]->streaming && (test_.stream_at_start || rx_state.get(value) >= RX_STATE_ALIGN)) {
                sensor_[camera]->streaming = true;
                report.progress("camera %d receiver trained (CAM_STATUS %08x), sensor streaming on", camera, value);
            }
            if (camera < CAMERAS - 1)
                return;
            if (*count == CAMERAS) {
                live_ = true;
                report.progress("every camera reports live after %d status polls", live_polls_);
                judge_live(true);
                return;
            }
            judge_live(false);

            // Show the link states now and then while waiting
            if (live_polls_ % 50 == 0)
                report.progress("waiting for live cameras, CAM_STATUS%s", states->c_str());
            ++live_polls_;
            spi_.wait_ps(10 * US, [this] { poll_live(); });
        });
    }
}

// Set the image up again after a reset of its register bank. A write during a device reset must go
// unanswered, and the first frame after the control reset ends must be served with the reset values.
void Harness::reboot(bool device) {
    reconfiguring_ = true;
    device_reset_ = device;
    first_access_pending_ = true;
    polls_ = 0;
#ifndef TB_PROBES
    report.check(false, true, "this build has no control reset probe, so the first access cannot be placed");
    spi_.wait_ps(20 * US, [this] { first_access(); });
#endif

    // The control reset of a short write frame may end before the frame's last step
    if (!device) {
        if (ctrl_reset_end_ps_ > reset_requested_ps_)
            first_access();
        return;
    }
    const Field& irq_enable = field("IRQ_ENABLE.ENABLE");
    spi_.expect_unmarked(1);
    spi_.write(uint16_t(irq_enable.address), 1u << irq_enable.lsb, [](uint16_t status, uint32_t) {
        report.check(status == 0, true, "SPI write during the device reset unanswered (status word %04x)", status);
    });
}

void Harness::control_reset_ended(uint64_t time_ps) {
    ctrl_reset_end_ps_ = time_ps;
    report.progress("control reset ends");
    if (first_access_pending_)
        first_access();
}

void Harness::first_access() {
    first_access_pending_ = false;
    const Field& h_active = field("H_ACTIVE.VALUE");
    report.check(ctrl_reset_start_ps_ >= reset_requested_ps_ && ctrl_reset_end_ps_ > ctrl_reset_start_ps_, true,
                 "control reset from %.3f to %.3f us", double(ctrl_reset_start_ps_) * 1e-6,
                 double(ctrl_reset_end_ps_) * 1e-6);
    spi_.read_now(uint16_t(h_active.address), [this, h_active](uint16_t status, uint32_t value) {
        double cycles = double(spi_.cs_low_since() - ctrl_reset_end_ps_) / 20000.0;
        if (device_reset_)
            report.check(cycles < 1.0, true, "SPI frame starts %.2f clk_ctrl cycles after the control reset ends",
                         cycles);
        else
            report.progress("SPI frame starts %.2f clk_ctrl cycles after the control reset ends, the first that "
                            "the interface's 100 ns chip-select high time allows", cycles);
        report.check((status >> 8) == 0xA5 && h_active.get(value) == h_active.reset_value, true,
                     "frame from the first cycle after the reset served with the reset values: H_ACTIVE %u, "
                     "expected %u (status word %04x)", h_active.get(value), h_active.reset_value, status);
        if (device_reset_) {
            const Field& irq_enable = field("IRQ_ENABLE.ENABLE");
            spi_.read(uint16_t(irq_enable.address), [irq_enable](uint16_t, uint32_t enabled) {
                report.check(irq_enable.get(enabled) == irq_enable.reset_value, true,
                             "the write during the device reset was not taken (IRQ_ENABLE %08x)", enabled);
            });
        }
        poll_loader();
    });
}

void Harness::clear_events() {
    cleared_ = true;
    probing_ = true;
    const Field& lost = field("IRQ_STATUS.LOST");
    spi_.write(uint16_t(lost.address), 0xFFFFFFFFu);
    for (int camera = 0; camera < CAMERAS; ++camera)
        spi_.read(uint16_t(field("DROPPED_ROWS.COUNT", camera).address), nullptr);
    if (stats_.active())
        stats_.start_case();
}

// Check the frame-sync pulses and output rows around a change of V_TOTAL. The frame that holds the
// apply keeps the old length, so every pulse interval is the old or the new frame, or the old frame's
// tail after its pulse and the new frame's head. The write lands in the frame that carries case frame
// f, whose apply ends it, so the gap before row 0 of case frames 1 to f + 1 is the old blanking and
// every later one the new.
void Harness::check_frame_change() {
    const Geometry& g = test_.geometry;
    double line_ps = frame_ps_ / double(g.v_total);
    const double tolerance_ps = 20000.0;
    int before = g.v_total, after = test_.v_total_after;
    int tail = before - test_.fsync_line_before + test_.fsync_line_after;
    for (int camera = 0; camera < CAMERAS; ++camera) {
        const std::vector<double>& rises = fsync_rise_ps_[camera];
        int old_pulses = 0, new_pulses = 0, other_pulses = 0;
        double longest = 0.0;
        for (size_t k = 1; k < rises.size(); ++k) {
            double lines = (rises[k] - rises[k - 1]) / line_ps;
            longest = std::max(longest, lines);
            bool is_old = std::fabs(lines - before) * line_ps <= tolerance_ps;
            bool is_new = std::fabs(lines - after) * line_ps <= tolerance_ps ||
                          std::fabs(lines - tail) * line_ps <= tolerance_ps;
            old_pulses += is_old;
            new_pulses += is_new && !is_old;
            if (!is_old && !is_new) {
                ++other_pulses;
                report.detail("camera %d frame-sync pulse %.4f lines after the previous one", camera, lines);
            }
        }
        report.check(other_pulses == 0 && old_pulses > 0 && new_pulses > 0, true,
                     "camera %d frame-sync pulses: %d of %d lines, %d of %d or %d lines, %d others, longest "
                     "interval %.3f lines", camera, old_pulses, before, new_pulses, after, tail, other_pulses,
                     longest);

        const std::vector<std::pair<double, int>>& rows = output_rows_ps_[camera];
        int off_grid = 0, new_frames = 0, frame = 0;
        double widest = 0.0;
        for (size_t k = 1; k < rows.size(); ++k) {
            double lines = (rows[k].first - rows[k - 1].first) / line_ps;
            widest = std::max(widest, lines);
            bool on_grid;
            if (rows[k].second) {
                ++frame;
                int blanking = (frame > test_.frame_change_frame + 1 ? after : before) - g.v_active + 1;
                on_grid = std::fabs(lines - blanking) * line_ps <= tolerance_ps;
                new_frames += on_grid && blanking != before - g.v_active + 1;
            } else {
                on_grid = std::fabs(lines - 1.0) * line_ps <= tolerance_ps;
            }
            if (!on_grid) {
                ++off_grid;
                report.detail("camera %d output row at %.3f us %.4f lines after the previous one", camera,
                              rows[k].first * 1e-6, lines);
            }
        }
        report.check(off_grid == 0 && new_frames > 0 && rows.size() > 1, true,
                     "camera %d output rows: %zu from the case start, %d off the line grid, %d frames after the "
                     "new blanking, widest gap %.3f lines (%.3f us)", camera, rows.size(), off_grid, new_frames,
                     widest, widest * line_ps * 1e-6);
    }
}

uint32_t Harness::written(const std::string& name) {
    for (const RegisterWrite& write : test_.writes)
        if (write.name == name)
            return write.data;
    std::fprintf(stderr, "harness: the plan writes no %s, which the bring-up checks need\n", name.c_str());
    std::exit(2);
}

// The first pulse after the restart starts FSYNC_LINE + 1 lines and FSYNC_CYCLE cycles after it, later
// ones a frame apart, and each lasts FSYNC_WIDTH cycles. The restart is timed at the end of its SPI frame,
// which the 60 ns synchronizer and the output registers follow, so the first pulse is allowed 1 us. The
// simulated clocks are rounded to whole picoseconds, 20 ppm at most, so a frame is allowed 100 ns.
void Harness::watch_pulse(int camera, double now, bool level) {
    Pulses& p = pulses_[camera];
    double cycle_ps = frame_ps_ / double(test_.geometry.v_total) / double(test_.geometry.h_total);
    const double tolerance_ps = 20000.0;
    const double frame_tolerance_ps = 100000.0;
    if (!level) {
        if (p.last_rise_ps < 0.0)
            return;
        double error = now - p.last_rise_ps - double(written("FSYNC_WIDTH")) * cycle_ps;
        p.widest_error_ps = std::max(p.widest_error_ps, std::fabs(error));
        if (std::fabs(error) > tolerance_ps) {
            ++p.off_width;
            report.detail("camera %d frame-sync pulse at %.3f us lasts %+.0f ns off FSYNC_WIDTH", camera,
                          p.last_rise_ps * 1e-6, error * 1e-3);
        }
        return;
    }
    ++p.count;
    if (p.last_rise_ps >= 0.0) {
        double error = now - p.last_rise_ps - frame_ps_;
        p.widest_period_error_ps = std::max(p.widest_period_error_ps, std::fabs(error));
        if (std::fabs(error) > frame_tolerance_ps) {
            ++p.off_period;
            report.detail("camera %d frame-sync pulse at %.3f us comes %+.0f ns off a frame after the one before",
                          camera, now * 1e-6, error * 1e-3);
        }
    }
    p.last_rise_ps = now;
    if (p.first_ps >= 0.0)
        return;
    p.first_ps = now;
    double expected = double((written("FSYNC_LINE") + 1) * uint32_t(test_.geometry.h_total) +
                             written("FSYNC_CYCLE")) * cycle_ps;
    double error = now - restart_ps_ - expected;
    report.check(std::fabs(error) <= 1e6, true,
                 "camera %d first frame-sync pulse %.4f lines after the timing restart, FSYNC_LINE + 1 lines and "
                 "FSYNC_CYCLE cycles are %.4f (%+.0f ns)", camera, (now - restart_ps_) / (cycle_ps *
                 test_.geometry.h_total), expected / (cycle_ps * test_.geometry.h_total), error * 1e-3);
}

// A camera goes live at the first frame start after its link has trained. The sensors leave standby at
// the first pulse, V_TOTAL - 2 lines after the restart, and within the relock limits the training locks
// before the second row 0 after it, so every camera is live by the frame start 2 x V_TOTAL + 1 lines after
// the restart. A round of the live poll takes about 50 us, and a camera that turns live during one is seen
// at the end of the next, so 200 us are allowed.
void Harness::judge_live(bool all_live) {
    if (!check_bringup || live_judged_ || restart_ps_ < 0.0)
        return;
    double line_ps = frame_ps_ / double(test_.geometry.v_total);
    double frame_start = restart_ps_ + double(2 * test_.geometry.v_total + 1) * line_ps;
    const double poll_ps = 200e6;
    double now = double(report.now_ps);
    if (!all_live && now <= frame_start + poll_ps)
        return;
    live_judged_ = true;
    report.check(all_live && now <= frame_start + poll_ps, true,
                 "every camera live %.3f lines after the timing restart, %s, by the frame start 2 x V_TOTAL + 1 "
                 "= %d lines after it (%+.1f us)", (now - restart_ps_) / line_ps,
                 all_live ? "seen by the status poll" : "not yet", 2 * test_.geometry.v_total + 1,
                 (now - frame_start) * 1e-6);
}

void Harness::summarize_pulses() {
    if (!live_judged_)
        report.check(false, true, "the first live frame was not judged, no timing restart or live poll came");
    for (int camera = 0; camera < CAMERAS; ++camera) {
        const Pulses& p = pulses_[camera];
        report.check(p.count > 1 && p.off_period == 0 && p.off_width == 0, true,
                     "camera %d frame-sync pulses after the restart: %d, %d not a frame after the one before "
                     "(widest error %.0f ns), %d not FSYNC_WIDTH %u cycles long (widest error %.0f ns)", camera,
                     p.count, p.off_period, p.widest_period_error_ps * 1e-3, p.off_width, written("FSYNC_WIDTH"),
                     p.widest_error_ps * 1e-3);
        if (p.first_ps < 0.0)
            report.check(false, true, "camera %d: no frame-sync pulse after the timing restart", camera);
    }
}

void Harness::close() {
    closing_ = true;
    probing_ = false;
    if (control_ && control_->close([this] { finished_ = true; }))
        return;
    report.progress("every case row received, reading the status registers");
    if (test_.v_total_after > 0)
        check_frame_change();
    const Field& lost = field("IRQ_STATUS.LOST");
    const Field& dropped = field("IRQ_STATUS.ROW_DROPPED");
    spi_.read(uint16_t(lost.address), [this, lost, dropped](uint16_t, uint32_t value) {
        report.check(lost.get(value) == events_.lost(), true, "cameras lost during the case %x, expected %x "
                     "(IRQ_STATUS %08x)", lost.get(value), events_.lost(), value);
        if (test_.underrun_expected >= 0) {
            const Field& underrun = field("IRQ_STATUS.TX_UNDERRUN");
            report.check(int(underrun.get(value)) == test_.underrun_expected, true,
                         "TX_UNDERRUN %x at the end of the case, expected %x", underrun.get(value),
                         test_.underrun_expected);
        } else if (require_probes) {
            const Field& underrun = field("IRQ_STATUS.TX_UNDERRUN");
            report.check(underrun.get(value) == 0, true, "no tx FIFO underrun during the case (TX_UNDERRUN %x)",
                         underrun.get(value));
        }
        unsigned expected = 0;
        for (int camera = 0; camera < CAMERAS; ++camera)
            if (test_.dropped_rows(camera))
                expected |= 1u << camera;

        // Leave out the cameras that an event turned gray, because a gray row of a camera that is not live
        // need not count as a dropped one
        unsigned mask = ~events_.affected();
        report.check((dropped.get(value) & mask) == (expected & mask), true, "row-dropped events %x, expected %x%s",
                     dropped.get(value) & mask, expected & mask, events_.affected() ? " outside the event cameras" : "");
    });
    for (int camera = 0; camera < CAMERAS; ++camera) {
        const Field& live = field("CAM_STATUS.LIVE", camera);
        const Field& camera_lost = field("CAM_STATUS.LOST", camera);
        spi_.read(uint16_t(live.address), [camera, live, camera_lost](uint16_t, uint32_t value) {
            report.check(live.get(value) == 1 && camera_lost.get(value) == 0, true,
                         "camera %d live and not lost (CAM_STATUS %08x)", camera, value);
        });
        // Count the missing rows only, not the rows within two rows of them that are also sent gray
        const Field& count = field("DROPPED_ROWS.COUNT", camera);
        int expected = test_.dropped_rows(camera);
        spi_.read(uint16_t(count.address), [camera, expected, this](uint16_t, uint32_t value) {
            dropped_register_[camera] = long(value);
            if (events_.affected() >> camera & 1)
                report.progress("camera %d DROPPED_ROWS %u after its event, not compared", camera, value);
            else
                report.check(int(value) == expected, true, "camera %d DROPPED_ROWS %u, expected %d", camera, value,
                             expected);
            if (camera == CAMERAS - 1)
                finished_ = true;
        });
    }
}

int Harness::run(uint64_t limit_ps, const char* trace_path, uint64_t trace_from_ps) {
    Vtb_top* t = top_.get();
#if VM_TRACE
    std::unique_ptr<VerilatedFstC> trace;
#endif

    // Start with every input at rest and the reset asserted
    t->osc_clk = 0;
    t->rst_n = 0;
    t->spi_sclk = 0;
    t->spi_cs_n = 1;
    t->spi_mosi = 0;
    for (int camera = 0; camera < CAMERAS; ++camera) {
        *rx_clk_[camera] = 0;
        *rx_data_[camera] = 0;
    }
    context_.time(0);
    t->eval();
    boot();

    auto wall_start = std::chrono::steady_clock::now();
    uint64_t osc_ps = 10000;
    uint64_t heartbeat_ps = MS;
    uint64_t now = 0;
    uint64_t steps = 0;
    while (!finished_ || !stats_.done()) {
        ++steps;
        // Find the next event of the design or of any model
        uint64_t next = osc_ps;
        if (!t->rst_n)
            next = std::min(next, reset_release_ps_);
        for (int camera = 0; camera < CAMERAS; ++camera) {
            next = std::min(next, sensor_[camera]->next_time());
            next = std::min(next, monitor_[camera]->next_time());
        }
        next = std::min(next, spi_.next_time());
        next = std::min(next, events_.next_time());
        if (control_)
            next = std::min(next, control_->next_time());
        uint64_t design_next = t->eventsPending() ? t->nextTimeSlot() : UINT64_MAX;
        next = std::min(next, design_next);
        if (next > limit_ps)
            break;
        now = next;
        report.now_ps = now;
        context_.time(now);

        // Drive the inputs due now
        uint64_t osc_ps_fired = UINT64_MAX;
        if (now == osc_ps) {
            osc_ps_fired = now;
            t->osc_clk = (osc_edges_ & 1) == 0;
            ++osc_edges_;
            osc_ps = uint64_t(10000.0 + double(osc_edges_) * osc_half_ps_ + 0.5);
        }
        if (!t->rst_n && now >= reset_release_ps_)
            t->rst_n = 1;
        for (int camera = 0; camera < CAMERAS; ++camera)
            if (now >= monitor_[camera]->next_time())
                monitor_[camera]->fire(now, *tx_data_[camera]);
        bool inputs = now == osc_ps_fired || now == reset_release_ps_;
        if (now >= events_.next_time()) {
            events_.fire(now);
            inputs = true;
        }
        for (int camera = 0; camera < CAMERAS; ++camera)
            if (now >= sensor_[camera]->next_time()) {
                sensor_[camera]->fire(now, *rx_clk_[camera], *rx_data_[camera]);
                inputs = true;
            }
        if (events_.active())
            for (int camera = 0; camera < CAMERAS; ++camera)
                events_.cable(camera, *rx_clk_[camera], *rx_data_[camera]);
        if (now >= spi_.next_time()) {
            spi_.fire(now, t->spi_sclk, t->spi_cs_n, t->spi_mosi, t->spi_miso);
            inputs = true;
        }
        if (control_ && now >= control_->next_time()) {
            control_->fire(now);
            inputs = true;
        }
        if (control_) {
            uint8_t scl = 0, sda = 0;
            for (int camera = 0; camera < CAMERAS; ++camera) {
                scl |= uint8_t(control_->target[camera]->scl_low() << camera);
                sda |= uint8_t(control_->target[camera]->sda_low() << camera);
            }
            t->i2c_scl_pull = scl;
            t->i2c_sda_pull = sda;
            t->qspi_drive = control_->flash.drive();
            t->qspi_drive_level = control_->flash.level();
        }

        // Skip the evaluation when only output samples fall due
        if (!inputs && design_next > now)
            continue;
        t->eval();

#if VM_TRACE
        if (trace_path && !trace && now >= trace_from_ps) {
            context_.traceEverOn(true);
            trace.reset(new VerilatedFstC);
            t->trace(trace.get(), 99);
            trace->open(trace_path);
        }
        if (trace)
            trace->dump(now);
#else
        (void)trace_path;
        (void)trace_from_ps;
#endif

#ifdef TB_PROBES
        watch_probes(now);

        // Watch the end of every control reset
        if (t->probe_ctrl_reset != last_ctrl_reset_) {
            last_ctrl_reset_ = t->probe_ctrl_reset;
            if (last_ctrl_reset_)
                ctrl_reset_start_ps_ = now;
            else
                control_reset_ended(now);
        }
#endif
        watch_link_states();

        // Watch the outputs
        for (int camera = 0; camera < CAMERAS; ++camera) {
            monitor_[camera]->observe(now, *tx_clk_[camera], *tx_data_[camera]);
            sensor_[camera]->observe_fsync(now, *fsync_[camera]);
            if (*fsync_[camera] != fsync_level_[camera]) {
                fsync_level_[camera] = *fsync_[camera];
                if (fsync_level_[camera] && cleared_)
                    fsync_rise_ps_[camera].push_back(double(now));
                if (check_bringup && restart_ps_ >= 0.0)
                    watch_pulse(camera, double(now), fsync_level_[camera]);
            }
        }
        spi_.observe(now, t->spi_miso);
#ifdef TB_PROBES
        if (probing_)
            probes_.sample(*t);
#endif
        if (stats_.active())
            stats_.observe(t->irq_n);
        if (control_) {
            const uint8_t scl[CAMERAS] = {t->cam0_scl_level, t->cam1_scl_level, t->cam2_scl_level, t->cam3_scl_level};
            const uint8_t sda[CAMERAS] = {t->cam0_sda_level, t->cam1_sda_level, t->cam2_sda_level, t->cam3_sda_level};
            for (int camera = 0; camera < CAMERAS; ++camera)
                control_->target[camera]->observe(now, scl[camera], sda[camera]);
            control_->flash.observe(now, t->qspi_cs_n, t->qspi_mclk, t->qspi_mclk_off, t->qspi_level,
                                    t->qspi_image_oe, t->qspi_image_out);
#ifdef TB_PROBES
            control_->observe(now, t->irq_n, t->probe_ctrl_reset);
            control_->observe_tx(t->probe_tx_underrun, t->probe_tx_reset);
#else
            control_->observe(now, t->irq_n, 0);
#endif
        }
        if (!closing_ && score_.complete() && (!control_ || control_->done()))
            close();

        if (now >= heartbeat_ps) {
            double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
            int rows = 0;
            for (int camera = 0; camera < CAMERAS; ++camera)
                rows += monitor_[camera]->rows;
            report.progress("running, %d output rows decoded, %.1f s wall time, %.1f M steps, %.2f ms per wall "
                            "minute", rows, wall, double(steps) * 1e-6, double(now) * 1e-9 / (wall / 60.0));
            heartbeat_ps += frame_ps_ < 5.0 * MS ? 5 * MS : 10 * MS;
        }
    }
#if VM_TRACE
    if (trace)
        trace->close();
#endif

    // Close with the summary
    if (!finished_ || !stats_.done())
        report.check(false, true, "time limit of %.3f ms reached before the case ended", double(limit_ps) * 1e-9);
    bool video = !control_ || control_->video();
    for (int camera = 0; camera < CAMERAS; ++camera) {
        report.check(monitor_[camera]->framing_errors == 0, true, "camera %d output framing errors: %d", camera,
                     monitor_[camera]->framing_errors);
        report.check(monitor_[camera]->eye_errors == 0, true,
                     "camera %d output data changes within a quarter bit of the clock edge (%d misses)", camera,
                     monitor_[camera]->eye_errors);
        if (video)
            report.check(sensor_[camera]->late_syncs == 0 && sensor_[camera]->accepted_syncs > 0, true,
                         "camera %d frame syncs met a ready sensor (%d accepted, %d early)", camera,
                         sensor_[camera]->accepted_syncs, sensor_[camera]->late_syncs);
    }
    report.check(spi_.bad_markers == 0 && spi_.frames > 0, true,
                 "%d SPI frames, %d status words without the 0xA5 marker", spi_.frames, spi_.bad_markers);
    report.check(spi_.setup_misses == 0, true, "MISO stable %.0f ns before every rising SCLK edge (%d misses)",
                 double(spi_.setup_ps) / 1000.0, spi_.setup_misses);
    if (video)
        score_.summarize();
    check_link_states();
    if (check_bringup)
        summarize_pulses();
#ifdef TB_PROBES
    check_h_active(*t, video);
    check_flush_margin(*t);
    check_table_writes(*t);
    for (int camera = 0; camera < CAMERAS; ++camera) {
        FirstCycle& first = first_[camera];
        if (first.port.empty() || first.judged)
            continue;
        report.check(first.release_ps >= 0.0, true, "camera %d: its %s reset ended after the watch began", camera,
                     first.port.c_str());
        if (first.release_ps >= 0.0) {
            finished_ = true;
            judge_first_cycle(camera, now);
            report.check(first.judged, true, "camera %d: the access after the %s reset was judged", camera,
                         first.port.c_str());
        }
    }
#endif
    summarize_streams(std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count());
    if (stats_.active())
        stats_.summarize();
    if (events_.active())
        events_.summarize();
    if (events_.bank_reset())
        for (int camera = 0; camera < CAMERAS; ++camera) {
            const Scoreboard::CameraTotals& total = score_.totals[camera];
            report.check(total.gray_rows + total.rows_missing > 0, true,
                         "camera %d: %d gray rows and %d rows left out after the reset", camera, total.gray_rows,
                         total.rows_missing);
        }
    if (control_)
        control_->summarize();
    t->final();
    return report.failed == 0 ? 0 : 1;
}

// Log every change of a link monitor state, in builds with the state probe
void Harness::watch_link_states() {
#ifdef TB_LINK_STATE
    for (int camera = 0; camera < CAMERAS; ++camera) {
        unsigned state = (top_->link_state >> (3 * camera)) & 7u;
        if (state == link_state_[camera])
            continue;
        events_.link_state(camera, link_state_[camera], state, report.now_ps);
        if (live_)
            ++state_changes_live_[camera];
        link_state_[camera] = state;
    }
#endif
}

#ifdef TB_PROBES
// Note the end of each camera's resets and the accesses next to them
void Harness::watch_probes(uint64_t now) {
    Vtb_top* t = top_.get();
    if (!probes_seen_) {
        probes_seen_ = true;
        last_spi_write_ = t->probe_spi_write;
        last_rx_reset_ = t->probe_rx_reset;
        last_pipeline_reset_ = t->probe_pipeline_reset;
        last_tx_reset_ = t->probe_tx_reset;
        last_tx_strobe_ = t->probe_tx_strobe;
    }
    if (t->probe_spi_write && !last_spi_write_)
        spi_write_ps_.push_back(double(now));
    last_spi_write_ = t->probe_spi_write;

    uint8_t ended[3] = {uint8_t(last_rx_reset_ & ~t->probe_rx_reset),
                        uint8_t(last_pipeline_reset_ & ~t->probe_pipeline_reset),
                        uint8_t(last_tx_reset_ & ~t->probe_tx_reset)};
    const char* ports[3] = {"rx", "pipeline", "tx"};
    uint8_t strobes = uint8_t(last_tx_strobe_ ^ t->probe_tx_strobe);
    for (int camera = 0; camera < CAMERAS; ++camera) {
        FirstCycle& first = first_[camera];
        if (first.port.empty())
            continue;
        for (int kind = 0; kind < 3; ++kind)
            if ((ended[kind] >> camera & 1) && first.port == ports[kind] && first.release_ps < 0.0 &&
                double(now) > first.armed_ps) {
                first.release_ps = double(now);
                report.progress("camera %d %s reset ends", camera, ports[kind]);
            }
        if ((strobes >> camera & 1) && first.port == "tx" && first.release_ps >= 0.0 && first.strobe_ps < 0.0)
            first.strobe_ps = double(now);
        if (first.release_ps >= 0.0 && !first.judged)
            judge_first_cycle(camera, now);
    }
    last_rx_reset_ = t->probe_rx_reset;
    last_pipeline_reset_ = t->probe_pipeline_reset;
    last_tx_reset_ = t->probe_tx_reset;
    last_tx_strobe_ = t->probe_tx_strobe;
}

// Check that the access fell in the first cycle after the reset, and its outcome
void Harness::judge_first_cycle(int camera, uint64_t now) {
    FirstCycle& first = first_[camera];
    double release = first.release_ps;
    if (first.port == "pipeline") {
        // The bank takes a write at the clk_ctrl edge that ends its one-cycle write pulse
        if (double(now) < release + 200000.0)
            return;
        first.judged = true;
        double taken = -1.0;
        for (double rise : spi_write_ps_)
            if (rise + 20000.0 > release) {
                taken = rise + 20000.0;
                break;
            }
        double offset = taken - release;
        report.check(taken > 0.0 && offset > 0.0 && offset <= 20000.0, true,
                     "camera %d: the bank takes the table write %.1f ns after the pipeline reset ends (one clk_ctrl "
                     "cycle is 20 ns)", camera, offset * 1e-3);
        const Field& address = field("TABLE_ADDR.INDEX", camera);
        spi_.read(uint16_t(address.address), [camera, address](uint16_t status, uint32_t value) {
            report.check((status >> 1 & 1) && address.get(value) == address.reset_value, true,
                         "camera %d: the live camera's table write refused (status word %04x), INDEX %u unchanged",
                         camera, status, address.get(value));
        });
    } else if (first.port == "rx") {
        // Judge once the row that starts at the release has ended
        if (double(now) < release + 3e6)
            return;
        first.judged = true;
        double start = -1.0;
        for (double row : sensor_row_ps_[camera])
            if (row >= release - 1000.0) {
                start = row;
                break;
            }
        double offset = start - release;
        report.check(start >= 0.0 && offset < 6667.0, true,
                     "camera %d: a sensor row starts %.2f ns after the receiver's reset ends (one rx SCLK is 6.67 ns)",
                     camera, offset * 1e-3);
#ifdef TB_LINK_STATE
        report.check(link_state_[camera] < 3, true,
                     "camera %d: that row was not taken, the link monitor is still training (state %u) after it",
                     camera, link_state_[camera]);
#else
        report.check(false, true, "camera %d: this build has no link state probe to judge the row", camera);
#endif
    } else {
        // Judge at the next output row, or at the end of the run
        if (first.next_row_ps < 0.0 && !finished_)
            return;
        first.judged = true;
        double offset = first.strobe_ps - release;
        report.check(first.strobe_ps >= 0.0 && offset < 6667.0, true,
                     "camera %d: a line strobe reaches the transmitter %.2f ns after its reset ends (one tx SCLK "
                     "is 6.67 ns)", camera, offset * 1e-3);
        double gap = first.next_row_ps - first.strobe_ps;
        report.check(first.next_row_ps > 0.0 && gap > 1e6, true,
                     "camera %d: no row starts on that strobe, the next row starts %.3f lines after it", camera,
                     gap / test_.line_ps());
    }
}
#endif

// Require every camera without an event to stay LIVE once all four were live
void Harness::check_link_states() {
#ifdef TB_LINK_STATE
    for (int camera = 0; camera < CAMERAS; ++camera)
        if (!(events_.affected() >> camera & 1))
            report.check(state_changes_live_[camera] == 0 && link_state_[camera] == EventRunner::STATE_LIVE, true,
                         "camera %d link monitor stayed LIVE after every camera was live (%d state changes)",
                         camera, state_changes_live_[camera]);
#endif
}

void Harness::summarize_streams(double wall_s) {
    // Print the stream figures of every camera
    std::printf(" camera  matched  DROPPED_ROWS  not sent  gray  repeated  late  rx FIFO peak  tx FIFO low\n");
    for (int camera = 0; camera < CAMERAS; ++camera) {
        const Scoreboard::CameraTotals& total = score_.totals[camera];
        char dropped[16] = "not read", rx[16] = "not probed", tx[16] = "not probed";
        if (dropped_register_[camera] >= 0)
            std::snprintf(dropped, sizeof dropped, "%ld", dropped_register_[camera]);
#ifdef TB_PROBES
        std::snprintf(rx, sizeof rx, "%d", probes_.rx_peak[camera]);
        if (probes_.tx_low[camera] >= 0)
            std::snprintf(tx, sizeof tx, "%d", probes_.tx_low[camera]);
        else
            std::snprintf(tx, sizeof tx, "no sample");
#endif
        std::printf(" %6d  %7d  %12s  %8d  %4d  %8d  %4d  %12s  %11s\n", camera, total.rows_matched, dropped,
                    total.rows_not_sent, total.gray_rows, total.repeated_rows, total.late_rows, rx, tx);
    }
    double simulated_ms = double(report.now_ps) * 1e-9;
    std::printf(" simulated %.3f ms in %.0f s wall time, %.2f ms per wall minute\n\n", simulated_ms, wall_s,
                wall_s > 0.0 ? simulated_ms / (wall_s / 60.0) : 0.0);

    if (!require_probes)
        return;
#ifdef TB_PROBES
    // The rx FIFO holds 512 entries. A write reaches the tx FIFO's reader through the Gray pointer
    // synchronizer up to three core cycles later, so a reader that runs dry still shows up to three
    // entries here, and the tx level must stay above that.
    report.check(probes_.samples > 0, true, "FIFO levels sampled after %llu evaluations in the case",
                 (unsigned long long)probes_.samples);
    for (int camera = 0; camera < CAMERAS; ++camera) {
        report.check(probes_.samples > 0 && probes_.rx_peak[camera] < 512, true,
                     "camera %d rx FIFO peak %d of 512 entries", camera, probes_.rx_peak[camera]);
        if (probes_.tx_low[camera] < 0)
            report.check(false, true, "camera %d tx FIFO never sampled while a row was written and sent", camera);
        else
            report.check(probes_.tx_low[camera] > 3, true, "camera %d tx FIFO at least %d entries while a row is "
                         "written and sent, more than the 3 in flight to its reader", camera, probes_.tx_low[camera]);
    }
#else
    report.check(false, true, "FIFO levels asked for from a build without the probes (TB_PROBES)");
#endif
}

bool read_fields(const std::string& plan, std::map<std::string, Field>& fields) {
    FILE* file = std::fopen(plan.c_str(), "r");
    if (!file)
        return false;
    char line[512];
    while (std::fgets(line, sizeof line, file)) {
        char name[128];
        int camera, lsb, width;
        unsigned address;
        unsigned reset_value = 0;
        if (std::sscanf(line, "field %127s %d %x %d %d %x", name, &camera, &address, &lsb, &width, &reset_value) >= 5) {
            std::string key = camera < 0 ? std::string(name) : std::string(name) + "@" + std::to_string(camera);
            fields[key] = Field{address, lsb, width, reset_value};
        }
    }
    std::fclose(file);
    return true;
}

int unit_checks() {
    // Check the CRC against the catalogue value of CRC-16/CCITT-FALSE
    auto bytewise = [](const uint8_t* data, size_t count) {
        uint16_t crc = 0xFFFF;
        for (size_t i = 0; i < count; ++i) {
            crc ^= uint16_t(data[i] << 8);
            for (int bit = 0; bit < 8; ++bit)
                crc = (crc & 0x8000) ? uint16_t((crc << 1) ^ 0x1021) : uint16_t(crc << 1);
        }
        return crc;
    };
    const uint8_t catalogue[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
    report.check(bytewise(catalogue, 9) == 0x29B1, true, "byte CRC of 123456789 is 29b1");

    // Check that the word CRC equals the byte CRC of the words sent most significant bit first
    uint64_t state = 12345;
    int differ = 0;
    for (int trial = 0; trial < 200; ++trial) {
        std::vector<uint16_t> words(size_t(1 + trial % 97));
        std::vector<uint8_t> bytes;
        for (uint16_t& word : words) {
            state = state * 6364136223846793005ull + 1442695040888963407ull;
            word = uint16_t(state >> 40);
            bytes.push_back(uint8_t(word >> 8));
            bytes.push_back(uint8_t(word));
        }
        differ += crc16_ccitt_false(words.data(), words.size()) != bytewise(bytes.data(), bytes.size());
    }
    report.check(differ == 0, true, "word CRC equals the byte CRC on 200 random rows (%d differ)", differ);

    // Check the sensor row layout
    Case test;
    test.geometry.h_active = 6;
    Plane codes(24, 0x001);
    for (int x = 0; x < 6; ++x)
        codes[size_t(18 + x)] = uint16_t(0x101 + x);
    bool layout = sensor_row_words(6) == 11 && sensor_word(test, 0, codes, 3, 1, 0) == 0xFFF &&
                  sensor_word(test, 1, codes, 3, 1, 3) == 0x800 && sensor_word(test, 2, codes, 3, 1, 4) == 0x803 &&
                  sensor_word(test, 1, codes, 3, 1, 5) == 0x102 && sensor_word(test, 2, codes, 3, 1, 6) == 0x106 &&
                  sensor_word(test, 0, codes, 3, 0, 10) == 0x900;
    report.check(layout, true, "sensor row words: sync, header, pixel x on lane x mod 3, end code");

    // Check the I2C target and flash models against masters of their own
    control_model_checks();

    // Plant a camera-valid order fault and a missing retry, which the event checks must fail
    report.progress("planting two event faults, whose FAIL lines follow");
    Case planted;
    planted.frames = 1;
    EventRunner runner(planted);
    std::istringstream text("at 1 0 0 0.0 cable 0 0 planted drop\nat 1 0 3 0.0 retry planted retry\n"
                            "at 1 0 5 0.0 retry planted retry after a restart\n");
    std::string error;
    bool parsed = runner.parse(text, "planted events", error);
    runner.state_probe = true;
    runner.row_started(1, 0, 0, 0.0);
    runner.row_started(1, 0, 1, 1e6);
    int passed = report.passed, failed = report.failed;
    runner.fire(0);
    runner.output_row(1, 0, 2, 5e5, true, false);
    runner.output_row(1, 0, 3, 6e5, true, true);
    bool order_caught = report.failed == failed + 1;
    runner.fire(3000000);
    bool retry_caught = report.failed == failed + 2;
    runner.link_state(1, EventRunner::STATE_TRAIN, EventRunner::STATE_RESTART, 4000000);
    runner.fire(5000000);
    bool retry_seen = report.failed == failed + 2;
    report.passed = passed;
    report.failed = failed;
    report.check(parsed && order_caught, true, "a gray row with camera valid set after one with it clear fails");
    report.check(parsed && retry_caught && retry_seen, true,
                 "a retry check fails without a TRAIN to RESTART change and passes with one");

    // Plant a camera-valid bit set after a row loss and one clear before it, which must both fail
    report.progress("planting two row-loss faults, whose FAIL lines follow");
    Case lossy;
    lossy.frames = 1;
    lossy.geometry.h_total = 400;
    lossy.geometry.v_total = 18;
    EventRunner loss_runner(lossy);
    std::istringstream loss_text("at 2 0 2 0.0 row_loss 3 0 planted loss at row 3\n");
    bool loss_parsed = loss_runner.parse(loss_text, "planted loss", error);
    loss_runner.row_started(2, 0, 0, 0.0);
    loss_runner.row_started(2, 0, 1, 4e6);
    passed = report.passed;
    failed = report.failed;
    loss_runner.fire(8000000);
    loss_runner.output_row(2, 0, 4, 9e6, true, true);
    bool after_caught = report.failed == failed + 1;
    loss_runner.output_row(2, 0, 1, 10e6, true, false);
    bool before_caught = report.failed == failed + 2;
    report.passed = passed;
    report.failed = failed;
    report.check(loss_parsed && after_caught && before_caught && loss_runner.lost() == 4u, true,
                 "a gray row with camera valid set after a row loss fails, and one with it clear before the loss");
    std::printf("%d passed, %d failed\n", report.passed, report.failed);
    return report.failed == 0 ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc == 2 && !std::strcmp(argv[1], "--selftest"))
        return unit_checks();

    const char* plan = nullptr;
    const char* coverage = nullptr;
    const char* trace = nullptr;
    const char* events = nullptr;
    const char* control = nullptr;
    double limit_ms = 0.0;
    double trace_from_ms = 0.0;
    bool random_init = false;
    bool require_probes = false;
    bool check_bringup = false;
    for (int i = 1; i < argc; ++i) {
        if (!std::strcmp(argv[i], "--plan") && i + 1 < argc)
            plan = argv[++i];
        else if (!std::strcmp(argv[i], "--coverage") && i + 1 < argc)
            coverage = argv[++i];
        else if (!std::strcmp(argv[i], "--trace") && i + 1 < argc)
            trace = argv[++i];
        else if (!std::strcmp(argv[i], "--trace-from-ms") && i + 1 < argc)
            trace_from_ms = std::atof(argv[++i]);
        else if (!std::strcmp(argv[i], "--limit-ms") && i + 1 < argc)
            limit_ms = std::atof(argv[++i]);
        else if (!std::strcmp(argv[i], "--events") && i + 1 < argc)
            events = argv[++i];
        else if (!std::strcmp(argv[i], "--control") && i + 1 < argc)
            control = argv[++i];
        else if (!std::strcmp(argv[i], "--random-init"))
            random_init = true;
        else if (!std::strcmp(argv[i], "--require-probes"))
            require_probes = true;
        else if (!std::strcmp(argv[i], "--check-bringup"))
            check_bringup = true;
        else if (argv[i][0] != '+') {
            std::fprintf(stderr,
                         "usage: %s --plan FILE [--events FILE] [--control FILE] [--limit-ms N] [--random-init] "
                         "[--require-probes] [--check-bringup] [--coverage FILE] [--trace FILE] [+args]\n",
                         argv[0]);
            return 2;
        }
    }
    if (!plan) {
        std::fprintf(stderr, "%s: --plan is required\n", argv[0]);
        return 2;
    }

    // Load the case
    Case test;
    std::string error;
    std::map<std::string, Field> fields;
    if (!load_case(plan, test, error) || !read_fields(plan, fields)) {
        std::printf("FAIL case not loaded: %s\n0 passed, 1 failed\n", error.c_str());
        return 1;
    }
    const Geometry& g = test.geometry;
    report.progress("case %s: %d x %d active, line %d cycles, frame %d lines, %d frames", test.name.c_str(),
                    g.h_active, g.v_active, g.h_total, g.v_total, test.frames);
    report.progress("oscillator %+.1f ppm, eye jitter +-%.0f ps, SPI %d kHz", test.osc_ppm, test.jitter_ps,
                    test.spi_khz);
    for (int camera = 0; camera < CAMERAS; ++camera) {
        const CameraSetup& s = test.camera[camera];
        report.progress("camera %d sensor clock %+.1f ppm, lane skew %.0f %.0f %.0f ps, row 0 %.2f lines and "
                        "%d cycles after the frame sync",
                        camera, s.ppm, s.lane_skew_ps[0], s.lane_skew_ps[1], s.lane_skew_ps[2],
                        s.fsync_latency_lines, s.fsync_latency_cycles);
    }

    // Allow the first default frame unless the timing restarts, the configuration, a warm-up frame and the case
    double frame_ms = double(g.v_total) * test.line_ps() * 1e-9;
    double spi_ms = double(test.writes.size() * 2 + test.tables.size() * 2 + 40) * 50.0 / test.spi_khz;
    if (limit_ms <= 0.0)
        limit_ms = (test.restart_timing ? 5.0 : 40.0) + spi_ms + frame_ms * (test.frames + 12);
    report.progress("time limit %.3f ms", limit_ms);

    VerilatedContext context;
    context.commandArgs(argc, argv);
    // Start every register at zero, as the device's flip-flops come out of configuration, unless
    // asked for random values
    context.randReset(random_init ? 2 : 0);
    Harness harness(test, fields, context);
    harness.require_probes = require_probes;
    harness.check_bringup = check_bringup;
    if (events && !harness.load_events(events, error)) {
        std::printf("FAIL events not loaded: %s\n0 passed, 1 failed\n", error.c_str());
        return 1;
    }
    if (control && !harness.load_control(control, error)) {
        std::printf("FAIL control file not loaded: %s\n0 passed, 1 failed\n", error.c_str());
        return 1;
    }
    int result = harness.run(uint64_t(limit_ms * 1e9), trace, uint64_t(trace_from_ms * 1e9));

#if VM_COVERAGE
    if (coverage)
        context.coveragep()->write(coverage);
#else
    if (coverage) {
        std::printf("FAIL coverage requested from a build without coverage\n");
        ++report.failed;
        result = 1;
    }
#endif
    std::printf("%d passed, %d failed\n", report.passed, report.failed);
    return result;
}
