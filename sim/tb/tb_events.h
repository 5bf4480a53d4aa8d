// Timed events: register writes and cable contact
#pragma once

#include <cstdint>
#include <functional>
#include <istream>
#include <string>
#include <vector>

#include "tb_case.h"

class EventRunner {
public:
    // Pair bits of the connected mask
    static const unsigned CLOCK_PAIR = 1u << 3;
    static const unsigned ALL_PAIRS = 0xFu;

    // Link monitor states, as coded in the RTL
    static const unsigned STATE_RESTART = 1;
    static const unsigned STATE_TRAIN = 2;
    static const unsigned STATE_LIVE = 4;

    // Start an SPI write and call done when its last bit has been sent
    std::function<void(uint32_t address, uint32_t data, std::function<void()> done)> spi_write;

    // Start an SPI read and call done with the word read
    std::function<void(uint32_t address, std::function<void(uint32_t value)> done)> spi_read;

    // Resets that clear the register bank: the control reset write, with the shortest frame end, and the
    // device reset pin. After either, the harness sets the image up again and then calls reconfigured.
    std::function<void(uint32_t address, uint32_t data, std::function<void()> done)> control_write;
    std::function<void(uint64_t length_ps)> device_reset;
    std::function<void(bool device)> reset_taken;
    void reconfigured(double time_ps);

    // Watch the access in the first cycle after camera c's next rx, pipeline or tx reset
    std::function<void(int camera, const std::string& port)> first_cycle;

    explicit EventRunner(const Case& test) : test_(test) {}

    // Read the event file named by +events=FILE, if any
    bool load(const std::string& path, std::string& error);
    bool parse(std::istream& file, const std::string& name, std::string& error);
    bool active() const { return !events_.empty(); }

    // Sensor side: nominal start of each case row
    void row_started(int camera, int frame, int row, double start_ps);

    uint64_t next_time() const;
    void fire(uint64_t time_ps);

    // Hold the pins of every disconnected pair low
    void cable(int camera, uint8_t& clock_pin, uint8_t& data_pins) const;

    // Output side: whether a gray case row is allowed at this output time
    bool output_row(int camera, int frame, int row, double start_ps, bool gray, bool camera_valid);

    // Link monitor state log, fed by the harness when the image is built with the state probe
    bool state_probe = false;
    void link_state(int camera, unsigned from, unsigned to, uint64_t time_ps);
    static const char* state_name(unsigned state);

    // Output side: whether rows may be missing, the sequence restart or the framing break
    bool pause_row(int camera, double start_ps, bool frame_start);
    bool framing(int camera, uint64_t time_ps) const;

    unsigned affected() const { return affected_; }
    bool bank_reset() const { return bank_reset_; }
    unsigned lost() const { return lost_; }
    void summarize();

private:
    enum class Kind { SpiWrite, SpiRead, Cable, Retry, Relock, ControlReset, DeviceReset, FirstCycle, RowLoss };

    struct Event {
        Kind kind = Kind::SpiWrite;
        int camera = 0;
        int frame = 0;
        int row = 0;
        double phase = 0.0;
        uint32_t address = 0;
        uint32_t data = 0;
        uint32_t mask = 0;
        unsigned connected = ALL_PAIRS;
        unsigned gray = 0;
        unsigned pause = 0;
        int relock_lines = 0;
        int loss_row = -1;
        uint64_t length_ps = 0;
        std::string port;
        uint64_t time_ps = UINT64_MAX;
        bool done = false;
        std::string text;
    };

    // Stretch of time in which one camera's rows may be gray
    struct Window {
        int camera = 0;
        double start_ps = 0.0;
        double deadline_ps = 1e300;
        bool closed = false;
        int gray_rows = 0;
        int live_after = 0;
        int relapses = 0;
        int first_live_frame = -1;
        int first_live_row = -1;
        int valid_gray_rows = 0;
        bool invalid_seen = false;
        int relock_lines = 0;
        bool awaiting = false;
        std::string text;

        // Row loss inside the window, after which every row is sent with camera valid clear
        int loss_frame = -1;
        int loss_row = -1;
        int rows_after_loss = 0;
        int valid_after_loss = 0;
        int invalid_before_loss = 0;
    };

    struct Transition {
        uint64_t time_ps = 0;
        int camera = 0;
        unsigned from = 0;
        unsigned to = 0;
    };

    // Stretch of time in which one camera's link may pause
    struct Pause {
        int camera = 0;
        double start_ps = 0.0;
        double end_ps = 0.0;
        bool frame_start_used = false;
        bool awaiting = false;
    };

    const Case& test_;
    std::vector<Event> events_;
    std::vector<Window> windows_;
    std::vector<Pause> pauses_;
    std::vector<Transition> transitions_;
    double last_contact_ps_[CAMERAS] = {0.0, 0.0, 0.0, 0.0};
    double row0_ps_[CAMERAS][64] = {};
    double line_ps_[CAMERAS] = {0.0, 0.0, 0.0, 0.0};
    unsigned connected_[CAMERAS] = {ALL_PAIRS, ALL_PAIRS, ALL_PAIRS, ALL_PAIRS};
    unsigned affected_ = 0;
    unsigned lost_ = 0;
    bool bank_reset_ = false;
    int reads_pending_ = 0;
    int reads_answered_ = 0;

    double frame_ps() const { return double(test_.geometry.v_total) * test_.line_ps(); }
    void written(const Event& event);
    void open_window(int camera, double time_ps, const std::string& text);
    void restore(int camera, double time_ps, int relock_lines);
    void check_retry(const Event& event, uint64_t time_ps);
    void check_relock(const Event& event) const;
    void declare_loss(const Event& event, double time_ps);
    void reset_every_camera(const Event& event, double time_ps, bool device);
};
